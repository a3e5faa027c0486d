module mlfr_chip (
  input        clk,
  input        rst_n,

  input        in_clk,
  input  [7:0] in_data,
  input        in_valid,
  input        in_sof,
  input        in_eof,
  input        in_err,

  output       eg_clk,
  output [7:0] eg_data,
  output       eg_valid,
  output       eg_sof,
  output       eg_eof,
  output       eg_err,

  input        spi_sclk,
  input        spi_cs_n,
  input        spi_mosi,
  output       spi_miso,
  output       irq_n,

  input        test_mode,
  input        scan_en,
  input  [1:0] scan_in,
  output [1:0] scan_out
);

  wire       core_clk;
  wire       core_rst_n;
  wire       core_in_clk;
  wire [7:0] core_in_data;
  wire       core_in_valid;
  wire       core_in_sof;
  wire       core_in_eof;
  wire       core_in_err;
  wire       core_eg_clk;
  wire [7:0] core_eg_data;
  wire       core_eg_valid;
  wire       core_eg_sof;
  wire       core_eg_eof;
  wire       core_eg_err;
  wire       core_spi_sclk;
  wire       core_spi_cs_n;
  wire       core_spi_mosi;
  wire       core_spi_miso;
  wire       core_spi_miso_en;
  wire       core_irq_n;
  wire       core_test_mode;
  wire       core_scan_en;
  wire [1:0] core_scan_in;
  wire [1:0] core_scan_out;

  // each input pad is driven through a wire, because the kit's pad model
  // declares pad as inout and Verilator refuses a module input there
  wire       pad_clk;
  wire       pad_rst_n;
  wire       pad_in_clk;
  wire [7:0] pad_in_data;
  wire       pad_in_valid;
  wire       pad_in_sof;
  wire       pad_in_eof;
  wire       pad_in_err;
  wire       pad_spi_sclk;
  wire       pad_spi_cs_n;
  wire       pad_spi_mosi;
  wire       pad_test_mode;
  wire       pad_scan_en;
  wire [1:0] pad_scan_in;

  assign pad_clk = clk;
  assign pad_rst_n = rst_n;
  assign pad_in_clk = in_clk;
  assign pad_in_data = in_data;
  assign pad_in_valid = in_valid;
  assign pad_in_sof = in_sof;
  assign pad_in_eof = in_eof;
  assign pad_in_err = in_err;
  assign pad_spi_sclk = spi_sclk;
  assign pad_spi_cs_n = spi_cs_n;
  assign pad_spi_mosi = spi_mosi;
  assign pad_test_mode = test_mode;
  assign pad_scan_en = scan_en;
  assign pad_scan_in = scan_in;

  mlfr_core u_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .in_clk(core_in_clk),
    .in_data(core_in_data),
    .in_valid(core_in_valid),
    .in_sof(core_in_sof),
    .in_eof(core_in_eof),
    .in_err(core_in_err),
    .eg_clk(core_eg_clk),
    .eg_data(core_eg_data),
    .eg_valid(core_eg_valid),
    .eg_sof(core_eg_sof),
    .eg_eof(core_eg_eof),
    .eg_err(core_eg_err),
    .spi_sclk(core_spi_sclk),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .spi_miso_en(core_spi_miso_en),
    .irq_n(core_irq_n),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in),
    .scan_out(core_scan_out)
  );

  // clock and reset

  sg13g2_IOPadIn u_pad_clk (
    .pad(pad_clk),
    .p2c(core_clk)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(pad_rst_n),
    .p2c(core_rst_n)
  );

  // ingress

  sg13g2_IOPadIn u_pad_in_clk (
    .pad(pad_in_clk),
    .p2c(core_in_clk)
  );

  sg13g2_IOPadIn u_pad_in_data_0 (
    .pad(pad_in_data[0]),
    .p2c(core_in_data[0])
  );

  sg13g2_IOPadIn u_pad_in_data_1 (
    .pad(pad_in_data[1]),
    .p2c(core_in_data[1])
  );

  sg13g2_IOPadIn u_pad_in_data_2 (
    .pad(pad_in_data[2]),
    .p2c(core_in_data[2])
  );

  sg13g2_IOPadIn u_pad_in_data_3 (
    .pad(pad_in_data[3]),
    .p2c(core_in_data[3])
  );

  sg13g2_IOPadIn u_pad_in_data_4 (
    .pad(pad_in_data[4]),
    .p2c(core_in_data[4])
  );

  sg13g2_IOPadIn u_pad_in_data_5 (
    .pad(pad_in_data[5]),
    .p2c(core_in_data[5])
  );

  sg13g2_IOPadIn u_pad_in_data_6 (
    .pad(pad_in_data[6]),
    .p2c(core_in_data[6])
  );

  sg13g2_IOPadIn u_pad_in_data_7 (
    .pad(pad_in_data[7]),
    .p2c(core_in_data[7])
  );

  sg13g2_IOPadIn u_pad_in_valid (
    .pad(pad_in_valid),
    .p2c(core_in_valid)
  );

  sg13g2_IOPadIn u_pad_in_sof (
    .pad(pad_in_sof),
    .p2c(core_in_sof)
  );

  sg13g2_IOPadIn u_pad_in_eof (
    .pad(pad_in_eof),
    .p2c(core_in_eof)
  );

  sg13g2_IOPadIn u_pad_in_err (
    .pad(pad_in_err),
    .p2c(core_in_err)
  );

  // egress, sized for the board load

  sg13g2_IOPadOut30mA u_pad_eg_clk (
    .pad(eg_clk),
    .c2p(core_eg_clk)
  );

  sg13g2_IOPadOut30mA u_pad_eg_data_0 (
    .pad(eg_data[0]),
    .c2p(core_eg_data[0])
  );

  sg13g2_IOPadOut30mA u_pad_eg_data_1 (
    .pad(eg_data[1]),
    .c2p(core_eg_data[1])
  );

  sg13g2_IOPadOut30mA u_pad_eg_data_2 (
    .pad(eg_data[2]),
    .c2p(core_eg_data[2])
  );

  sg13g2_IOPadOut30mA u_pad_eg_data_3 (
    .pad(eg_data[3]),
    .c2p(core_eg_data[3])
  );

  sg13g2_IOPadOut30mA u_pad_eg_data_4 (
    .pad(eg_data[4]),
    .c2p(core_eg_data[4])
  );

  sg13g2_IOPadOut30mA u_pad_eg_data_5 (
    .pad(eg_data[5]),
    .c2p(core_eg_data[5])
  );

  sg13g2_IOPadOut30mA u_pad_eg_data_6 (
    .pad(eg_data[6]),
    .c2p(core_eg_data[6])
  );

  sg13g2_IOPadOut30mA u_pad_eg_data_7 (
    .pad(eg_data[7]),
    .c2p(core_eg_data[7])
  );

  sg13g2_IOPadOut30mA u_pad_eg_valid (
    .pad(eg_valid),
    .c2p(core_eg_valid)
  );

  sg13g2_IOPadOut30mA u_pad_eg_sof (
    .pad(eg_sof),
    .c2p(core_eg_sof)
  );

  sg13g2_IOPadOut30mA u_pad_eg_eof (
    .pad(eg_eof),
    .c2p(core_eg_eof)
  );

  sg13g2_IOPadOut30mA u_pad_eg_err (
    .pad(eg_err),
    .c2p(core_eg_err)
  );

  // control

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(pad_spi_sclk),
    .p2c(core_spi_sclk)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(pad_spi_cs_n),
    .p2c(core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(pad_spi_mosi),
    .p2c(core_spi_mosi)
  );

  // spi_miso is a point-to-point output, driven while the chip is powered: the
  // push-pull pad is characterised for the 10 pF board load, which the kit's
  // tri-state pads' tables (to 10 pF, plus their own pad-pin capacitance) do
  // not reach. The block's spi_miso_en stays on its port and is not used here.
  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(core_spi_miso)
  );

  sg13g2_IOPadOut16mA u_pad_irq_n (
    .pad(irq_n),
    .c2p(core_irq_n)
  );

  // test

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(pad_test_mode),
    .p2c(core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(pad_scan_en),
    .p2c(core_scan_en)
  );

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad(pad_scan_in[0]),
    .p2c(core_scan_in[0])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad(pad_scan_in[1]),
    .p2c(core_scan_in[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(core_scan_out[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad(scan_out[1]),
    .c2p(core_scan_out[1])
  );

  // supplies, by side

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_left ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_left ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_left ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_right ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_right ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_right ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_top ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_top ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_top ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_bottom ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_bottom ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_bottom ();

endmodule
