// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  // Clocks with aligned rising edges, aclk at half the rate of clk
  reg clk = 1'b0;
  reg aclk = 1'b0;
  always #4.348 clk = ~clk;
  always #8.696 aclk = ~aclk;

  reg rst_n = 1'b0;
  reg aresetn = 1'b0;
  reg smp_valid = 1'b0;
  reg smp_frame = 1'b0;
  reg [63:0] smp_data = 64'd0;
  reg vis_ready = 1'b0;
  reg [7:0] s_axi_awaddr = 8'd0;
  reg s_axi_awvalid = 1'b0;
  reg [31:0] s_axi_wdata = 32'd0;
  reg [3:0] s_axi_wstrb = 4'd0;
  reg s_axi_wvalid = 1'b0;
  reg s_axi_bready = 1'b0;
  reg [7:0] s_axi_araddr = 8'd0;
  reg s_axi_arvalid = 1'b0;
  reg s_axi_rready = 1'b0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [7:0] scan_in = 8'd0;

  wire vis_valid;
  wire [31:0] vis_data;
  wire vis_last;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire irq;
  wire [7:0] scan_out;

  lagcorr dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .smp_data(smp_data),
    .vis_valid(vis_valid),
    .vis_ready(vis_ready),
    .vis_data(vis_data),
    .vis_last(vis_last),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Control outputs, in the order of the names below
  wire [7:0] control = {
    vis_valid, vis_last, s_axi_awready, s_axi_wready,
    s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq
  };
  reg [8*16-1:0] names [0:7];
  initial begin
    names[7] = "vis_valid";
    names[6] = "vis_last";
    names[5] = "s_axi_awready";
    names[4] = "s_axi_wready";
    names[3] = "s_axi_bvalid";
    names[2] = "s_axi_arready";
    names[1] = "s_axi_rvalid";
    names[0] = "irq";
  end

  integer errors = 0;
  integer checks = 0;
  reg checking = 1'b0;
  reg [7:0] reported = 8'd0;
  integer bit_index;

  // Check every control output before each rising edge of clk
  always @(negedge clk) begin
    if (checking) begin
      checks = checks + 1;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
          errors = errors + 1;
          if (!reported[bit_index]) begin
            reported[bit_index] = 1'b1;
            $display("four_state: %0s is %b at %0t", names[bit_index], control[bit_index], $realtime);
          end
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("four_state: both resets asserted, every flop unknown");
    repeat (16) @(posedge clk);
    checking = 1'b1;
    repeat (16) @(posedge clk);
    $display("four_state: %0d checks in reset, %0d unknown", checks, errors);

    // Release both resets away from the clock edges
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    $display("four_state: resets released at %0t", $realtime);
    repeat (64) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    if (errors != 0) begin
      $display("four_state: FAIL, %0d unknown control outputs in %0d checks", errors, checks);
      $fatal(1);
    end
    $display("four_state: PASS, %0d checks of 8 control outputs", checks);
    $finish;
  end

endmodule
