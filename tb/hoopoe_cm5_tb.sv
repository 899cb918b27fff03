`timescale 1ns / 1ps

module hoopoe_cm5_tb;

  logic clk;
  logic rst_n;
  logic [215:0] hit_data;
  logic hit_mark;
  logic cmd_clk;
  logic cmd_rst_n;
  logic cmd_valid;
  logic [15:0] cmd_data;
  logic trig_valid;
  logic [31:0] trig_data;
  logic rdo_valid;
  logic [63:0] rdo_data;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  hoopoe_cm5 dut (
      .clk(clk),
      .rst_n(rst_n),
      .hit_data(hit_data),
      .hit_mark(hit_mark),
      .cmd_clk(cmd_clk),
      .cmd_rst_n(cmd_rst_n),
      .cmd_valid(cmd_valid),
      .cmd_data(cmd_data),
      .trig_valid(trig_valid),
      .trig_data(trig_data),
      .rdo_valid(rdo_valid),
      .rdo_data(rdo_data),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  hoopoe_cm_bench #(
      .NUM_SLOTS(5)
  ) bench (
      .clk(clk),
      .rst_n(rst_n),
      .hit_data(hit_data),
      .hit_mark(hit_mark),
      .cmd_clk(cmd_clk),
      .cmd_rst_n(cmd_rst_n),
      .cmd_valid(cmd_valid),
      .cmd_data(cmd_data),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in),
      .trig_valid(trig_valid),
      .trig_data(trig_data),
      .rdo_valid(rdo_valid),
      .rdo_data(rdo_data)
  );

endmodule
