// The PSN tracking table has WINDOW/256 banks of 256x64, picked by the low PSN
// bits. Each bank serves one access per cycle, in the order entry write,
// replay read, retire read and scan read. The write always wins, since the op
// pipeline writes at a fixed cycle, and read data is valid in the cycle after
// the grant.

module rtx_slice_psn_table #(
  parameter WINDOW = 512
) (
  input         clk,
  input         scan_mode,
  input         write_valid,
  input  [15:0] write_psn,
  input  [63:0] write_data,
  input         replay_valid,
  input  [15:0] replay_psn,
  output        replay_grant,
  output [63:0] replay_data,
  input         retire_valid,
  input  [15:0] retire_psn,
  output        retire_grant,
  output [63:0] retire_data,
  input         scan_valid,
  input  [15:0] scan_psn,
  output        scan_grant,
  output [63:0] scan_data
);

  localparam BANKS = WINDOW / 256;
  localparam BANK_BITS = (WINDOW == 512) ? 1 : (WINDOW == 1024) ? 2 : 3;

  wire [BANK_BITS-1:0] write_bank;
  wire [BANK_BITS-1:0] replay_bank;
  wire [BANK_BITS-1:0] retire_bank;
  wire [BANK_BITS-1:0] scan_bank;
  wire [BANKS-1:0]     replay_win;
  wire [BANKS-1:0]     retire_win;
  wire [BANKS-1:0]     scan_win;
  wire [63:0]          bank_rdata [0:BANKS-1];

  reg [BANK_BITS-1:0] replay_bank_q;
  reg [BANK_BITS-1:0] retire_bank_q;
  reg [BANK_BITS-1:0] scan_bank_q;

  assign write_bank = write_psn[BANK_BITS-1:0];
  assign replay_bank = replay_psn[BANK_BITS-1:0];
  assign retire_bank = retire_psn[BANK_BITS-1:0];
  assign scan_bank = scan_psn[BANK_BITS-1:0];

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_bank
      wire       write_hit;
      wire       replay_hit;
      wire       retire_hit;
      wire       scan_hit;
      wire [7:0] addr;

      assign write_hit = write_valid & (write_bank == b);
      assign replay_hit = replay_valid & (replay_bank == b);
      assign retire_hit = retire_valid & (retire_bank == b);
      assign scan_hit = scan_valid & (scan_bank == b);

      // Fixed priority
      assign replay_win[b] = replay_hit & ~write_hit;
      assign retire_win[b] = retire_hit & ~write_hit & ~replay_hit;
      assign scan_win[b] = scan_hit & ~write_hit & ~replay_hit & ~retire_hit;

      assign addr = write_hit ? write_psn[BANK_BITS+7:BANK_BITS] :
                    replay_hit ? replay_psn[BANK_BITS+7:BANK_BITS] :
                    retire_hit ? retire_psn[BANK_BITS+7:BANK_BITS] :
                    scan_psn[BANK_BITS+7:BANK_BITS];

      rtx_sram_256x64 u_ram (
        .clk       (clk),
        .scan_mode (scan_mode),
        .ce        (write_hit | replay_hit | retire_hit | scan_hit),
        .we        (write_hit),
        .addr      (addr),
        .wdata     (write_data),
        .rdata     (bank_rdata[b])
      );
    end
  endgenerate

  assign replay_grant = |replay_win;
  assign retire_grant = |retire_win;
  assign scan_grant = |scan_win;

  // Read data steering
  always @(posedge clk) begin
    replay_bank_q <= replay_bank;
    retire_bank_q <= retire_bank;
    scan_bank_q <= scan_bank;
  end

  assign replay_data = bank_rdata[replay_bank_q];
  assign retire_data = bank_rdata[retire_bank_q];
  assign scan_data = bank_rdata[scan_bank_q];

endmodule
