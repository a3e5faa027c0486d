Narcissus-MLFR package
======================

mlfr_chip is packaged in the previous part's 56-lead QFN, with 14 leads a
side and an exposed die pad. The die carries 39 signal pads and 12 supply
pads, three each of core VDD, core VSS, I/O VDD and I/O VSS. Ingress is on
the left edge, egress on the right, SPI and test on top, and clock and reset
at the bottom left. The pad ring, the die margins and the cells are described
in the chip document (Narcissus-MLFR chip, sections Die and Pad and bond
table).

Leads
-----

The specification names the package but no lead order, so the order
follows the pad ring as is usual for a QFN: lead 1 is at the top of the left
side and the leads are numbered counter-clockwise, down the left side, along
the bottom from left to right, up the right side and along the top from
right to left. The six ground pads (VSS and IOVSS) are down-bonded to the
exposed pad, which joins the two grounds in the package. No lead carries a
ground, so the exposed pad must be soldered to the board's ground. Every
other pad has a lead of its own. On the left, right and top the bonded pads
take the side's leads in pad order from its first lead. The bottom has four
bonded pads for 14 leads, so each takes the lead nearest its position, which
keeps the wires short and straight. The leads left over are not connected.
This is the assignment of the chip document's bond table (Narcissus-MLFR
chip, section Pad and bond table).

The core supply is 1.2 V and the I/O supply 3.3 V. The chip is timed with
the I/O cells at 3.0 V at the slow corner and 3.6 V at the fast one
(Narcissus-MLFR integration notes, section Corners).

The tables below are written by ``python3 scripts/pad_table.py write
doc/package.rst`` from the chip floorplan (flow/mlfr_chip/floorplan.tcl),
the block outline ``CHIP_CORE_UM`` (flow/mlfr_chip.mk) and the chip top
(rtl/mlfr_chip.v), and must not be edited by hand. ``make release`` runs the
script with ``check``, which fails when the tables differ from those files
or when a bond pad of the chip's final.def lies elsewhere or on another net.
Bond pad positions are the centres of the bond pads in um, from the die's
lower left corner. Direction is seen from the chip, and drive is the output
cell's rating.

.. begin of the tables written by scripts/pad_table.py

============= =============================================================
Figure        Value
============= =============================================================
die           3292.96 x 3292.96 um
block outline 2532.96 um square, 380 um from each die edge
pad slots     16 a side at a pitch of 130 um, centred on the side
pad cell      80 x 180 um, outer edge 140.48 um from the die edge
bond pad      bondpad_70x70, 70 x 70 um, centre 105.48 um from the die edge
signal pads   39
supply pads   12, of which 6 down-bonded
leads         56, 45 bonded, 11 not connected
============= =============================================================

==== ====== ================== ============= ========= =================== ===== ========= =========
Lead Side   Pad                Signal        Direction Cell                Drive Bond x um Bond y um
==== ====== ================== ============= ========= =================== ===== ========= =========
1    left   u_pad_in_valid     in_valid      in        sg13g2_IOPadIn            105.48    2621.48
2    left   u_pad_in_sof       in_sof        in        sg13g2_IOPadIn            105.48    2491.48
3    left   u_pad_in_eof       in_eof        in        sg13g2_IOPadIn            105.48    2361.48
4    left   u_pad_in_err       in_err        in        sg13g2_IOPadIn            105.48    2231.48
5    left   u_pad_vdd_left     VDD           supply    sg13g2_IOPadVdd           105.48    2101.48
6    left   u_pad_in_data_7    in_data[7]    in        sg13g2_IOPadIn            105.48    1971.48
7    left   u_pad_in_data_6    in_data[6]    in        sg13g2_IOPadIn            105.48    1841.48
8    left   u_pad_in_data_5    in_data[5]    in        sg13g2_IOPadIn            105.48    1711.48
9    left   u_pad_in_data_4    in_data[4]    in        sg13g2_IOPadIn            105.48    1581.48
10   left   u_pad_in_clk       in_clk        in        sg13g2_IOPadIn            105.48    1321.48
11   left   u_pad_in_data_3    in_data[3]    in        sg13g2_IOPadIn            105.48    1061.48
12   left   u_pad_in_data_2    in_data[2]    in        sg13g2_IOPadIn            105.48    931.48
13   left   u_pad_in_data_1    in_data[1]    in        sg13g2_IOPadIn            105.48    801.48
14   left   u_pad_in_data_0    in_data[0]    in        sg13g2_IOPadIn            105.48    671.48
15   bottom u_pad_clk          clk           in        sg13g2_IOPadIn            671.48    105.48
16   bottom                    not connected
17   bottom u_pad_rst_n        rst_n         in        sg13g2_IOPadIn            931.48    105.48
18   bottom                    not connected
19   bottom                    not connected
20   bottom                    not connected
21   bottom                    not connected
22   bottom u_pad_vdd_bottom   VDD           supply    sg13g2_IOPadVdd           1711.48   105.48
23   bottom                    not connected
24   bottom                    not connected
25   bottom u_pad_iovdd_bottom IOVDD         supply    sg13g2_IOPadIOVdd         2231.48   105.48
26   bottom                    not connected
27   bottom                    not connected
28   bottom                    not connected
29   right  u_pad_eg_data_0    eg_data[0]    out       sg13g2_IOPadOut30mA 30 mA 3187.48   671.48
30   right  u_pad_eg_data_1    eg_data[1]    out       sg13g2_IOPadOut30mA 30 mA 3187.48   801.48
31   right  u_pad_eg_data_2    eg_data[2]    out       sg13g2_IOPadOut30mA 30 mA 3187.48   931.48
32   right  u_pad_eg_data_3    eg_data[3]    out       sg13g2_IOPadOut30mA 30 mA 3187.48   1061.48
33   right  u_pad_eg_clk       eg_clk        out       sg13g2_IOPadOut30mA 30 mA 3187.48   1321.48
34   right  u_pad_iovdd_right  IOVDD         supply    sg13g2_IOPadIOVdd         3187.48   1451.48
35   right  u_pad_eg_data_4    eg_data[4]    out       sg13g2_IOPadOut30mA 30 mA 3187.48   1581.48
36   right  u_pad_eg_data_5    eg_data[5]    out       sg13g2_IOPadOut30mA 30 mA 3187.48   1711.48
37   right  u_pad_eg_data_6    eg_data[6]    out       sg13g2_IOPadOut30mA 30 mA 3187.48   1841.48
38   right  u_pad_eg_data_7    eg_data[7]    out       sg13g2_IOPadOut30mA 30 mA 3187.48   1971.48
39   right  u_pad_eg_err       eg_err        out       sg13g2_IOPadOut30mA 30 mA 3187.48   2231.48
40   right  u_pad_eg_eof       eg_eof        out       sg13g2_IOPadOut30mA 30 mA 3187.48   2361.48
41   right  u_pad_eg_sof       eg_sof        out       sg13g2_IOPadOut30mA 30 mA 3187.48   2491.48
42   right  u_pad_eg_valid     eg_valid      out       sg13g2_IOPadOut30mA 30 mA 3187.48   2621.48
43   top    u_pad_scan_out_1   scan_out[1]   out       sg13g2_IOPadOut16mA 16 mA 2491.48   3187.48
44   top    u_pad_scan_out_0   scan_out[0]   out       sg13g2_IOPadOut16mA 16 mA 2361.48   3187.48
45   top    u_pad_scan_in_1    scan_in[1]    in        sg13g2_IOPadIn            2231.48   3187.48
46   top    u_pad_scan_in_0    scan_in[0]    in        sg13g2_IOPadIn            2101.48   3187.48
47   top    u_pad_scan_en      scan_en       in        sg13g2_IOPadIn            1841.48   3187.48
48   top    u_pad_test_mode    test_mode     in        sg13g2_IOPadIn            1711.48   3187.48
49   top    u_pad_vdd_top      VDD           supply    sg13g2_IOPadVdd           1581.48   3187.48
50   top    u_pad_irq_n        irq_n         out       sg13g2_IOPadOut16mA 16 mA 1451.48   3187.48
51   top    u_pad_spi_miso     spi_miso      out       sg13g2_IOPadOut16mA 16 mA 1321.48   3187.48
52   top    u_pad_iovdd_top    IOVDD         supply    sg13g2_IOPadIOVdd         1191.48   3187.48
53   top    u_pad_spi_mosi     spi_mosi      in        sg13g2_IOPadIn            1061.48   3187.48
54   top    u_pad_spi_sclk     spi_sclk      in        sg13g2_IOPadIn            931.48    3187.48
55   top    u_pad_spi_cs_n     spi_cs_n      in        sg13g2_IOPadIn            801.48    3187.48
56   top                       not connected
==== ====== ================== ============= ========= =================== ===== ========= =========

=========== ====== ================== ===== ================= ========= =========
Lead        Side   Pad                Net   Cell              Bond x um Bond y um
=========== ====== ================== ===== ================= ========= =========
exposed pad left   u_pad_vss_left     VSS   sg13g2_IOPadVss   105.48    1451.48
exposed pad left   u_pad_iovss_left   IOVSS sg13g2_IOPadIOVss 105.48    1191.48
exposed pad bottom u_pad_iovss_bottom IOVSS sg13g2_IOPadIOVss 801.48    105.48
exposed pad right  u_pad_iovss_right  IOVSS sg13g2_IOPadIOVss 3187.48   1191.48
exposed pad right  u_pad_vss_right    VSS   sg13g2_IOPadVss   3187.48   2101.48
exposed pad top    u_pad_vss_top      VSS   sg13g2_IOPadVss   1971.48   3187.48
=========== ====== ================== ===== ================= ========= =========

.. end of the tables written by scripts/pad_table.py

Not given here
--------------

The package drawing, the lead pitch and the bond wire lengths belong to the
previous part's package and are not repeated. The package's thermal
resistance and the bond wires' inductance were not measured, and no figure
of this design depends on them. The output pads were timed into the 10 pF
board load at each pin (Narcissus-MLFR integration notes, section Board
loads), which stands for the package and the board together.
