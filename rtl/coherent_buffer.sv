// Coherent buffer: two halves of three banks, the fill side and the read side on different halves
module coherent_buffer (
  input  logic              clock,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              fill_half,
  input  logic [2:0]        fill_ce,
  input  logic [2:0]        fill_we,
  input  logic [2:0][7:0]   fill_addr,
  input  logic [2:0][127:0] fill_wdata,
  output logic [2:0][127:0] fill_rdata,

  input  logic              read_half,
  input  logic              read_ce,
  input  logic [7:0]        read_addr,
  output logic [2:0][127:0] read_rdata
);

  logic [1:0]            half_clock;
  logic [1:0]            half_enable;
  logic [1:0][2:0]       fill_select;
  logic [1:0]            read_select;
  logic [1:0][2:0]       bank_ce;
  logic [1:0][2:0]       bank_we;
  logic [1:0][2:0][7:0]  bank_addr;
  logic [1:0][2:0][127:0] bank_rdata;
  logic                  fill_rdata_half;
  logic                  read_rdata_half;

  // port selection
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      read_select[h] = read_ce & (read_half == 1'(h));
      half_enable[h] = read_select[h] | reset;
      for (int j = 0; j < 3; j++) begin
        fill_select[h][j] = fill_ce[j] & (fill_half == 1'(h));
        bank_ce[h][j] = fill_select[h][j] | read_select[h];
        bank_we[h][j] = fill_select[h][j] & fill_we[j];
        bank_addr[h][j] = fill_select[h][j] ? fill_addr[j] : read_addr;
        half_enable[h] = half_enable[h] | fill_select[h][j];
      end
    end
  end

  // half of the last read on each side, for the read data
  always_ff @(posedge clock) begin
    if (|fill_ce) begin
      fill_rdata_half <= fill_half;
    end
    if (read_ce) begin
      read_rdata_half <= read_half;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    clock_gate u_gate (
      .clock       (clock),
      .enable      (half_enable[h]),
      .test_enable (scan_en),
      .gated_clock (half_clock[h])
    );

    for (genvar j = 0; j < 3; j++) begin : g_bank
      sram_256x128 u_bank (
        .clock (half_clock[h]),
        .ce    (bank_ce[h][j]),
        .we    (bank_we[h][j]),
        .addr  (bank_addr[h][j]),
        .wdata (fill_wdata[j]),
        .rdata (bank_rdata[h][j])
      );
    end
  end

  assign fill_rdata = bank_rdata[fill_rdata_half];
  assign read_rdata = bank_rdata[read_rdata_half];

endmodule
