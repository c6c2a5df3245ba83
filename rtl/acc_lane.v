// Accumulation lane

module acc_lane #(
  parameter LANE = 0,
  parameter TILE_ROWS = 8,
  parameter INDEX_BITS = (TILE_ROWS > 8) ? 6 : (TILE_ROWS > 4) ? 5 : 4
) (
  input wire clk,
  input wire rst_n,
  input wire en,
  input wire [TILE_ROWS*4*13-1:0] partials,
  input wire unload_valid,
  input wire [INDEX_BITS-1:0] unload_index,
  input wire [8:0] unload_addr,
  input wire unload_overwrite,
  input wire emit_valid,
  input wire [1:0] emit_lane,
  input wire [8:0] emit_addr,
  input wire window_read,
  input wire window_write,
  input wire [10:0] window_index,
  input wire [31:0] window_wdata,
  input wire [3:0] window_wstrb,
  output reg [31:0] read_data,
  output reg sat_event
);

  // Window word to lane and address
  wire [1:0] window_lane = window_index[INDEX_BITS+1:INDEX_BITS];
  wire [8:0] window_addr = {window_index[10:INDEX_BITS+2], window_index[INDEX_BITS-1:0]};
  wire window_read_here = window_read & (window_lane == LANE);
  wire window_write_here = window_write & (window_lane == LANE);
  wire emit_here = emit_valid & (emit_lane == LANE);

  // Port A owner
  wire read_enable = (en & (unload_valid | emit_here)) | window_read_here;
  wire [8:0] read_addr = unload_valid ? unload_addr : emit_here ? emit_addr : window_addr;

  // Partial select and total read
  wire [12:0] partial = partials[unload_index*13 +: 13];
  reg select_valid;
  reg [12:0] select_partial;
  reg [8:0] select_addr;
  reg select_overwrite;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= en & unload_valid;
    end
  end

  always @(posedge clk) begin
    if (en & unload_valid) begin
      select_partial <= partial;
      select_addr <= unload_addr;
      select_overwrite <= unload_overwrite;
    end
  end

  // Take read data at every edge, because each read is used only in the cycle after it.
  // The stages after the read ignore the enable for the same reason.
  reg pin_valid;
  reg [12:0] pin_partial;
  reg [8:0] pin_addr;
  reg pin_overwrite;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= select_valid;
    end
  end

  wire [31:0] macro_data;

  always @(posedge clk) begin
    read_data <= macro_data;
    pin_partial <= select_partial;
    pin_addr <= select_addr;
    pin_overwrite <= select_overwrite;
  end

  // Saturating add
  wire [31:0] extended = {{19{pin_partial[12]}}, pin_partial};
  wire [32:0] wide = {read_data[31], read_data} + {extended[31], extended};
  wire overflow = wide[32] ^ wide[31];
  wire [31:0] clamped = overflow ? {wide[32], {31{~wide[32]}}} : wide[31:0];
  reg sum_valid;
  reg [31:0] sum;
  reg [8:0] sum_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      sum_valid <= pin_valid;
      sat_event <= pin_valid & ~pin_overwrite & overflow;
    end
  end

  always @(posedge clk) begin
    if (pin_valid) begin
      sum <= pin_overwrite ? extended : clamped;
      sum_addr <= pin_addr;
    end
  end

  // Port B owner
  wire write_enable = sum_valid | window_write_here;
  wire [8:0] write_addr = sum_valid ? sum_addr : window_addr;
  wire [31:0] write_data = sum_valid ? sum : window_wdata;
  wire [31:0] window_mask = {{8{window_wstrb[3]}}, {8{window_wstrb[2]}}, {8{window_wstrb[1]}}, {8{window_wstrb[0]}}};
  wire [31:0] write_mask = sum_valid ? 32'hFFFF_FFFF : window_mask;

  sram_512x32 u_sram (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .rdata(macro_data),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .wdata(write_data),
    .wmask(write_mask)
  );

endmodule
