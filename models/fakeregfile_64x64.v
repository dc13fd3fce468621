module fakeregfile_64x64 (
  rdata_out,
  wdata_in,
  raddr_in,
  waddr_in,
  wmask_in,
  wen_in,
  ren_in,
  wclk,
  rclk
);

  output reg [63:0] rdata_out;
  input      [63:0] wdata_in;
  input      [5:0]  raddr_in;
  input      [5:0]  waddr_in;
  input      [63:0] wmask_in;
  input             wen_in;
  input             ren_in;
  input             wclk;
  input             rclk;

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
