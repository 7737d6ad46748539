// Correlation lane: Zadoff-Chu generator, correlation with zeroing, 256-point IFFT, point power
// and profile accumulation. The input side takes one tone a cycle, and the output side runs
// LANE_LATENCY cycles behind it: w of output position p reaches the profile two cycles after p
// is on out_cycle. Every stage takes its stream position from in_cycle by a fixed offset, so
// frames must follow each other without gaps in the run cycles that the gated clock lets through.
module lane (
  input  logic        clock,
  input  logic        reset,
  input  logic [7:0]  in_cycle,
  input  logic        in_valid,
  input  logic [19:0] in_i,
  input  logic [19:0] in_q,
  input  logic        in_excised,
  input  logic [7:0]  in_root,
  input  logic [7:0]  out_cycle,
  input  logic        out_write,
  input  logic        out_first,
  input  logic        out_write_half,
  input  logic        out_read,
  input  logic        out_read_half,
  output logic        read_valid,
  output logic [6:0]  read_word,
  output logic [63:0] read_data
);

  // input registers
  logic [7:0]         position;
  logic               keep;
  logic signed [19:0] entry_i;
  logic signed [19:0] entry_q;

  always_ff @(posedge clock) begin
    position <= in_cycle;
    keep <= in_valid & ~in_excised & (in_cycle < 8'd139);
    entry_i <= in_i;
    entry_q <= in_q;
  end

  // correlation, x of position p four cycles after p is in the input registers
  logic [23:0]        cosine;
  logic [23:0]        sine;
  logic signed [29:0] x_re;
  logic signed [29:0] x_im;

  zc_generator u_generator (
    .clock     (clock),
    .start     (in_cycle == 8'd0),
    .next_root (in_root),
    .cosine    (cosine),
    .sine      (sine)
  );

  zc_multiply u_correlate (
    .clock   (clock),
    .keep    (keep),
    .entry_i (entry_i),
    .entry_q (entry_q),
    .cosine  (cosine),
    .sine    (sine),
    .x_re    (x_re),
    .x_im    (x_im)
  );

  // transform
  logic signed [27:0] spectrum_re;
  logic signed [27:0] spectrum_im;

  ifft256 u_ifft (
    .clock    (clock),
    .position (position - 8'd4),
    .x_re     (x_re),
    .x_im     (x_im),
    .out_re   (spectrum_re),
    .out_im   (spectrum_im)
  );

  // power and profile
  logic [26:0] power;

  power_stage u_power (
    .clock (clock),
    .x_re  (spectrum_re),
    .x_im  (spectrum_im),
    .power (power)
  );

  profile_accumulator u_profile (
    .clock          (clock),
    .reset          (reset),
    .out_cycle      (out_cycle),
    .out_write      (out_write),
    .out_first      (out_first),
    .out_write_half (out_write_half),
    .out_read       (out_read),
    .out_read_half  (out_read_half),
    .power          (power),
    .read_valid     (read_valid),
    .read_word      (read_word),
    .read_data      (read_data)
  );

endmodule
