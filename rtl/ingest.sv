// Ingest. The AXI4-Stream slave takes each beat into registers next to the pins, checks it against
// the occasion order (symbol, beam, occasion number, and TLAST on tone 138, with the tone counted
// here), and queues the beats that the combiner must see. Breaks pulse sequence_error and pass on an
// abort, and beats outside an occasion are dropped. TREADY is a register fed from the queue level,
// so the queue keeps room for the two beats that can still arrive after it fills. start_accepted
// marks the cycle in which an occasion's first beat enters the queue.
module ingest (
  input  logic        clock,
  input  logic        reset,

  input  logic        ing_tvalid,
  input  logic [31:0] ing_tdata,
  input  logic [15:0] ing_tuser,
  input  logic        ing_tlast,
  output logic        ing_tready,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic        beat_data,
  output logic        beat_start,
  output logic        beat_abort,
  output logic [15:0] beat_i,
  output logic [15:0] beat_q,
  output logic [7:0]  beat_tone,
  output logic [3:0]  beat_beam,
  output logic [3:0]  beat_symbol,
  output logic [7:0]  beat_occasion,

  output logic        start_accepted,
  output logic        sequence_error
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 59;
  localparam logic [7:0] LAST_TONE = 8'd138;

  // pin registers
  logic        pin_valid;
  logic [31:0] pin_data;
  logic [15:0] pin_user;
  logic        pin_last;

  // order state
  logic        in_occasion;
  logic        after_last;
  logic [7:0]  expected_tone;
  logic [3:0]  expected_beam;
  logic [3:0]  expected_symbol;
  logic [7:0]  expected_occasion;

  // checks on the pin beat
  logic [3:0]  beam;
  logic [3:0]  symbol;
  logic [7:0]  occasion;
  logic        starts;
  logic        in_order;
  logic        tone_end;
  logic        occasion_end;
  logic        push;
  logic        push_data;
  logic        push_start;
  logic        push_abort;
  logic [7:0]  push_tone;
  logic        error;

  // queue, the head is the output register
  logic [DEPTH-1:0][WIDTH-1:0] queue;
  logic [WIDTH-1:0]            entry;
  logic [2:0]                  count;
  logic                        pop;

  always_ff @(posedge clock) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ing_tvalid & ing_tready;
    end
  end

  always_ff @(posedge clock) begin
    pin_data <= ing_tdata;
    pin_user <= ing_tuser;
    pin_last <= ing_tlast;
  end

  // order check
  assign beam = pin_user[3:0];
  assign symbol = pin_user[7:4];
  assign occasion = pin_user[15:8];
  assign tone_end = expected_tone == LAST_TONE;
  assign occasion_end = tone_end & (expected_beam == 4'd15) & (expected_symbol == 4'd11);

  // A start with TLAST would be tone 0 marked as tone 138, so it is treated as a break, not a start.
  assign starts = (symbol == 4'd0) & (beam == 4'd0) & after_last & ~pin_last;
  assign in_order = (symbol == expected_symbol) & (beam == expected_beam) & (occasion == expected_occasion) & (pin_last == tone_end);

  always_comb begin
    push_data = 1'b0;
    push_start = 1'b0;
    push_abort = 1'b0;
    push_tone = expected_tone;
    error = 1'b0;
    if (pin_valid) begin
      if (in_occasion & in_order) begin
        push_data = 1'b1;
      end else if (in_occasion) begin
        error = 1'b1;
        push_abort = 1'b1;
        push_data = starts;
        push_start = starts;
        push_tone = 8'd0;
      end else if (starts) begin
        push_data = 1'b1;
        push_start = 1'b1;
        push_tone = 8'd0;
      end
    end
  end

  assign push = push_data | push_abort;

  // An occasion's first beat enters the queue in the cycle after the port accepted it, and the
  // sequencer takes the configuration copy for that occasion then.
  assign start_accepted = push_start;

  always_ff @(posedge clock) begin
    if (reset) begin
      in_occasion <= 1'b0;
      after_last <= 1'b1;
      expected_tone <= 8'd0;
      expected_beam <= 4'd0;
      expected_symbol <= 4'd0;
      sequence_error <= 1'b0;
    end else begin
      sequence_error <= error;
      if (pin_valid) begin
        after_last <= pin_last;
        if (push_start) begin
          in_occasion <= 1'b1;
          expected_tone <= 8'd1;
          expected_beam <= 4'd0;
          expected_symbol <= 4'd0;
        end else if (push_abort) begin
          in_occasion <= 1'b0;
        end else if (push_data) begin
          in_occasion <= ~occasion_end;
          if (~tone_end) begin
            expected_tone <= expected_tone + 8'd1;
          end else begin
            expected_tone <= 8'd0;
            if (expected_beam != 4'd15) begin
              expected_beam <= expected_beam + 4'd1;
            end else begin
              expected_beam <= 4'd0;
              expected_symbol <= expected_symbol + 4'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (pin_valid & push_start) begin
      expected_occasion <= occasion;
    end
  end

  // transfer queue
  assign entry = {push_data, push_start, push_abort, pin_data, push_tone, beam, symbol, occasion};
  assign pop = beat_valid & beat_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= 3'd0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clock) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (pop) begin
        if (push & (3'(k + 1) == count)) begin
          queue[k] <= entry;
        end else if (k < DEPTH - 1) begin
          queue[k] <= queue[k+1];
        end
      end else if (push & (3'(k) == count)) begin
        queue[k] <= entry;
      end
    end
  end

  assign beat_valid = count != 3'd0;
  assign beat_data = queue[0][58];
  assign beat_start = queue[0][57];
  assign beat_abort = queue[0][56];
  assign beat_q = queue[0][55:40];
  assign beat_i = queue[0][39:24];
  assign beat_tone = queue[0][23:16];
  assign beat_beam = queue[0][15:12];
  assign beat_symbol = queue[0][11:8];
  assign beat_occasion = queue[0][7:0];

  // Ready for the next cycle only if the queue can still take the pin beat and one more beat
  // accepted now, without counting pops.
  always_ff @(posedge clock) begin
    if (reset) begin
      ing_tready <= 1'b0;
    end else begin
      ing_tready <= (count + 3'(pin_valid)) <= 3'd2;
    end
  end

endmodule
