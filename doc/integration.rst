Narcissus-MLFR integration notes
================================

These notes give what a board designer needs to place mlfr_chip: its
clocks and their board timing, the power-up and reset order, the SPI port and
the interrupt, the loads the chip was timed at, and the corners. What the
chip does at its pins and in its registers is given in the interface manual
(Narcissus-MLFR interface), the leads in the package document
(Narcissus-MLFR package, section Leads).

Clocks
------

The core runs on clk, six times the card's 19.44 MHz SONET reference.
in_clk comes from the framer with the ingress data, and spi_sclk from the
host. Both are asynchronous to clk. eg_clk is clk divided by two and leaves
the chip with the egress data, so the board captures egress on eg_clk and
never on clk.

========== ====== ============ ========== ========================================
Pin        Dir    Frequency    Period     Use
========== ====== ============ ========== ========================================
clk        in     116.64 MHz   8.573 ns   core clock, and the shift clock at 25 MHz
in_clk     in     50 MHz       20 ns      ingress, rising edge samples in_data
spi_sclk   in     25 MHz max.  40 ns min. SPI mode 0, rising edge samples and
                                          launches
eg_clk     out    58.32 MHz    17.146 ns  egress, outputs change on its rising
                                          edge
========== ====== ============ ========== ========================================

clk enters at the lower left of the die (lead 15) and in_clk at the middle of
the left side (lead 10). eg_clk stands between the right side's I/O supply
pads (lead 33).

Board timing
------------

Every figure below is at the chip's pins and counts from the rising edge of
the named clock at its own pin. The constraints that state them are
constraints/mlfr_chip.func.sdc (func) and constraints/mlfr_chip.shift.sdc
(shift), which are handed off with the chip.

================================= ========= ============================== ============================
Ports                             Clock     Board must give                Chip gives
================================= ========= ============================== ============================
in_data, in_valid, in_sof,        in_clk    data changing 2.0 to 9.0 ns    sampled on the next rising
in_eof, in_err                              after the rising edge          edge
eg_data, eg_valid, eg_sof,        eg_clk    capture with 7.5 ns of setup   data valid 7.5 ns before the
eg_eof, eg_err                              and 1.0 ns of hold             next rising edge, held 1.0 ns
                                                                           after it
spi_mosi, spi_cs_n                spi_sclk  data changing 0 to 18.0 ns     sampled on the next rising
                                            after the rising edge          edge
spi_miso                          spi_sclk  capture with 18.0 ns of setup  data valid 18.0 ns before the
                                            and no hold                    next rising edge, held to it
irq_n                             clk       asynchronous sampling          settles within 17.146 ns of
                                                                           the clk edge that sets it
rst_n                             none      asynchronous, low for at       reaches every reset
                                            least 100 ns                   synchronizer within 8.573 ns
================================= ========= ============================== ============================

Uncertainty is 0.26 ns for setup and 0.05 ns for hold, and cells and wires
have 5% derates both ways. The block's share of these budgets and the pad
delays behind it are derived in the flow document (mlfr_core implementation
flow, section Port budgets). test_mode, scan_en and scan_in serve the tester
alone (Narcissus-MLFR test, section Tester timing).

Power-up and reset
------------------

No power-up order of the core supply (VDD, 1.2 V) and the I/O supply
(IOVDD, 3.3 V) is specified, and none was analysed. The pins must be held as
follows from power-up on:

#. test_mode and scan_en low, which a board without a tester ties to ground.
#. spi_cs_n high, so that the SPI shift logic stays in reset.
#. rst_n low until both supplies are up, and then for at least 100 ns more
   with clk and in_clk running. The testbench and the four-state simulation
   keep the clocks running while rst_n is low, and no run was made with them
   stopped.
#. rst_n high. It is released through a synchronizer in each domain, and
   each domain leaves reset on the second edge of its own clock.

After rst_n rises, the chip takes ingress bytes from the fourth rising edge
of in_clk, and the host may start an SPI transaction 200 ns later. READY in
STATUS is set at most 64 core cycles after rst_n rises. Frames that arrive
before READY wait in the ingress FIFO. The ingress and egress resets of
CONTROL, and their release timing, are given in the interface manual
(Narcissus-MLFR interface, section Resets).

SPI port and interrupt
----------------------

The SPI port is a mode 0 slave at up to 25 MHz, most significant bit first.
The transaction format is given in the interface manual (Narcissus-MLFR
interface, section SPI). spi_miso is driven by a 16 mA push-pull pad
(sg13g2_IOPadOut16mA) at all times, and is 0 outside read data, so the chip
is the only device on its MISO line: a board that shares MISO between
devices needs a tri-state buffer or a multiplexer of its own. spi_cs_n must
stay high for at least one spi_sclk period between transactions.

irq_n is an active-low level from a 16 mA push-pull pad
(sg13g2_IOPadOut16mA). It is low while any bit of INT_STATUS is set together
with its bit in INT_MASK, and rises when the host clears the bit (write 1 to
clear). Because the pad drives both levels, irq_n cannot be wired-OR with
another device's interrupt without a gate on the board.

Board loads
-----------

The chip was timed with every output loaded by 10 pF and every input driven
by the kit's sg13g2_buf_4, which stands for the board's driver. The egress
outputs and eg_clk use 30 mA pads, and irq_n, spi_miso and scan_out 16 mA
pads.

The output pads' Liberty limits are 2.1 to 9.7 pF over the corners, below
the 10 pF load, so sign-off holds them to the range of their delay tables
instead, which reach 15 pF for the 16 mA pad and 30 pF for the 30 mA pad.
No smaller board load was timed.

Corners
-------

The chip and the block are timed at three corners, with the I/O cells at
their own supply. Setup, hold and the electrical limits are judged at each.

================= ========== =========== =========
Corner            Core       Temperature I/O
================= ========== =========== =========
slow_1p08V_125C   1.08 V     125 C       3.0 V
typ_1p20V_25C     1.20 V     25 C        3.3 V
fast_1p32V_m40C   1.32 V     -40 C       3.6 V
================= ========== =========== =========

The kit's SRAMs have no -40 C view, so the fast corner times them with their
-55 C Liberty (mlfr_core implementation flow, section Views). Each corner has
its own SPEF in the hand-off (Narcissus-MLFR release 1.0, section Contents).
The timing at these corners, and what is still open, is given in the sign-off
summary (Narcissus-MLFR sign-off summary).
