// Unknown outputs after reset
`timescale 1ns / 1ps

module xprop_tb;

  localparam real DSP_HALF = 5.0;
  localparam real CNV_HALF = 8.138;
  localparam real HOST_HALF = 20.0;
  localparam real RESET_NS = 1000.0;
  localparam real RUN_NS = 30000.0;

  logic clk_dsp;
  logic clk_cnv;
  logic clk_host;
  logic rst_n;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;

  logic        afe_tx_valid;
  logic [4:0]  afe_tx_line;
  logic [11:0] afe_tx_data;
  logic        net_btx_ready;
  logic        net_dtx_ready;
  logic        net_brx_valid;
  logic [4:0]  net_brx_line;
  logic [7:0]  net_brx_data;
  logic        net_drx_valid;
  logic [4:0]  net_drx_line;
  logic [7:0]  net_drx_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [13:0] scan_out;

  // functional mode, every stream idle
  utr dut (
    .clk_dsp       (clk_dsp),
    .clk_cnv       (clk_cnv),
    .clk_host      (clk_host),
    .rst_dsp_n     (rst_n),
    .rst_cnv_n     (rst_n),
    .rst_host_n    (rst_n),
    .afe_rx_valid  (1'b0),
    .afe_rx_line   (5'd0),
    .afe_rx_data   (16'd0),
    .afe_tx_valid  (afe_tx_valid),
    .afe_tx_line   (afe_tx_line),
    .afe_tx_data   (afe_tx_data),
    .net_btx_valid (1'b0),
    .net_btx_line  (5'd0),
    .net_btx_data  (8'd0),
    .net_btx_ready (net_btx_ready),
    .net_dtx_valid (1'b0),
    .net_dtx_line  (5'd0),
    .net_dtx_data  (8'd0),
    .net_dtx_ready (net_dtx_ready),
    .net_brx_valid (net_brx_valid),
    .net_brx_line  (net_brx_line),
    .net_brx_data  (net_brx_data),
    .net_brx_ready (1'b1),
    .net_drx_valid (net_drx_valid),
    .net_drx_line  (net_drx_line),
    .net_drx_data  (net_drx_data),
    .net_drx_ready (1'b1),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .test_cap_sel  (2'd0),
    .scan_in       (14'd0),
    .scan_out      (scan_out)
  );

  initial begin
    clk_dsp = 0;
    forever #(DSP_HALF) clk_dsp = !clk_dsp;
  end

  initial begin
    clk_cnv = 0;
    #(3.1);
    forever #(CNV_HALF) clk_cnv = !clk_cnv;
  end

  initial begin
    clk_host = 0;
    #(7.3);
    forever #(HOST_HALF) clk_host = !clk_host;
  end

  // unknown outputs, counted by name from the end of reset
  bit checking;
  int unknowns;
  int samples;
  string first_seen [string];

  task automatic judge(string name, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = (width == 32) ? '1 : ((32'd1 << width) - 1);
    samples++;
    if ($isunknown(value & mask)) begin
      unknowns++;
      if (!first_seen.exists(name)) begin
        first_seen[name] = $sformatf("%.1f ns, value %h", $realtime, value & mask);
        $display("xprop: %.1f ns  %s is unknown (%h)", $realtime, name, value & mask);
      end
    end
  endtask

  // Data buses are judged only while their valid or acknowledge is high.
  always @(negedge clk_cnv) begin
    if (checking) begin
      judge("afe_tx_valid", 32'(afe_tx_valid), 1);
      if (afe_tx_valid === 1'b1) begin
        judge("afe_tx_line", 32'(afe_tx_line), 5);
        judge("afe_tx_data", 32'(afe_tx_data), 12);
      end
    end
  end

  always @(negedge clk_dsp) begin
    if (checking) begin
      judge("net_btx_ready", 32'(net_btx_ready), 1);
      judge("net_dtx_ready", 32'(net_dtx_ready), 1);
      judge("net_brx_valid", 32'(net_brx_valid), 1);
      judge("net_drx_valid", 32'(net_drx_valid), 1);
      judge("scan_out", 32'(scan_out), 14);
      if (net_brx_valid === 1'b1) begin
        judge("net_brx_line", 32'(net_brx_line), 5);
        judge("net_brx_data", 32'(net_brx_data), 8);
      end
      if (net_drx_valid === 1'b1) begin
        judge("net_drx_line", 32'(net_drx_line), 5);
        judge("net_drx_data", 32'(net_drx_data), 8);
      end
    end
  end

  always @(negedge clk_host) begin
    if (checking) begin
      judge("reg_ack", 32'(reg_ack), 1);
      if (reg_ack === 1'b1) begin
        judge("reg_rdata", reg_rdata, 32);
      end
    end
  end

  // one four-phase register access
  task automatic access(logic write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(negedge clk_host);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(negedge clk_host);
      waited++;
    end
    $display("xprop: %.1f ns  %s 0x%03h: ack after %0d host cycles, data %h", $realtime,
             write ? "write" : "read", address, waited, reg_rdata);
    if (waited >= 200) begin
      unknowns++;
      $display("xprop: no acknowledge");
    end
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge clk_host);
      waited++;
    end
  endtask

  initial begin
    checking = 0;
    unknowns = 0;
    samples = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;

    // every reset asserted with the clocks running
    rst_n = 0;
    $display("xprop: resets asserted for %.0f ns", RESET_NS);
    #(RESET_NS);
    checking = 1;
    rst_n = 1;
    $display("xprop: resets released, outputs judged from here");

    // identity, clear status, every line active, a coefficient read
    access(0, 12'h000, '0);
    #(6000.0);
    access(0, 12'h002, '0);
    access(1, 12'h010, '1);
    access(1, 12'h004, 32'h0000_0011);
    access(0, 12'h005, '0);
    #(RUN_NS);

    if (unknowns == 0) begin
      $display("xprop: %0d samples of the outputs, none unknown", samples);
      $display("XPROP PASS");
    end else begin
      $display("xprop: %0d of %0d samples unknown, in %0d outputs", unknowns, samples, first_seen.num());
      $display("XPROP FAIL");
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
