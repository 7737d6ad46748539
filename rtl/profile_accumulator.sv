// Delay profile of a round in one half of the profile memory. Output positions 2i and 2i+1
// carry the two points of word bitrev8(2i), so the word is read on the even position and the
// sums are written back three cycles later, on an odd one; beam 0 writes without reading. The
// free even positions carry the detector's reads, whose words appear on read_* three cycles
// after their position was on out_cycle. Memory pins are driven from registers, so the port
// runs a cycle behind the positions on out_cycle.
module profile_accumulator (
  input  logic        clock,
  input  logic        reset,
  input  logic [7:0]  out_cycle,
  input  logic        out_write,
  input  logic        out_first,
  input  logic        out_write_half,
  input  logic        out_read,
  input  logic        out_read_half,
  input  logic [26:0] power,
  output logic        read_valid,
  output logic [6:0]  read_word,
  output logic [63:0] read_data
);

  // Slot decode. An even position p holds point bitrev8(p) of word bitrev8(p), and power holds
  // w of the position that was on out_cycle two cycles ago.
  logic       even;
  logic       accumulate;
  logic [6:0] point_word;

  assign even = ~out_cycle[0];
  assign accumulate = out_write & ~out_first;
  assign point_word = {<<{out_cycle[7:1]}};

  // write and read pipelines
  logic       write_valid_1;
  logic       write_valid_2;
  logic       write_valid_3;
  logic       write_first_1;
  logic       write_first_2;
  logic       write_first_3;
  logic [7:0] write_address_1;
  logic [7:0] write_address_2;
  logic [7:0] write_address_3;
  logic       read_valid_1;
  logic       read_valid_2;
  logic [6:0] read_word_1;
  logic [6:0] read_word_2;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid_1 <= 1'b0;
      write_valid_2 <= 1'b0;
      write_valid_3 <= 1'b0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_valid_1 <= even & out_write;
      write_valid_2 <= write_valid_1;
      write_valid_3 <= write_valid_2;
      read_valid_1 <= even & out_read;
      read_valid_2 <= read_valid_1;
      read_valid <= read_valid_2;
    end
  end

  always_ff @(posedge clock) begin
    write_first_1 <= out_first;
    write_first_2 <= write_first_1;
    write_first_3 <= write_first_2;
    write_address_1 <= {out_write_half, point_word};
    write_address_2 <= write_address_1;
    write_address_3 <= write_address_2;
    read_word_1 <= out_cycle[7:1];
    read_word_2 <= read_word_1;
    read_word <= read_word_2;
  end

  // memory port: reads for even positions, writes three cycles after them
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;
  logic [63:0] stored;

  always_ff @(posedge clock) begin
    if (reset) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= even ? accumulate | out_read : write_valid_3;
      memory_write <= ~even & write_valid_3;
    end
  end

  always_ff @(posedge clock) begin
    if (even & accumulate) begin
      memory_address <= {out_write_half, point_word};
    end else if (even) begin
      memory_address <= {out_read_half, out_cycle[7:1]};
    end else begin
      memory_address <= write_address_3;
    end
  end

  sram_256x64 u_memory (
    .clock (clock),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_write_data),
    .rdata (memory_read_data)
  );

  always_ff @(posedge clock) begin
    stored <= memory_read_data;
  end

  assign read_data = stored;

  // accumulation
  logic [26:0] power_even;
  logic [31:0] old_low;
  logic [31:0] old_high;

  always_ff @(posedge clock) begin
    power_even <= power;
  end

  assign old_low = write_first_3 ? 32'd0 : stored[31:0];
  assign old_high = write_first_3 ? 32'd0 : stored[63:32];

  always_ff @(posedge clock) begin
    memory_write_data[31:0] <= old_low + 32'(power_even);
    memory_write_data[63:32] <= old_high + 32'(power);
  end

endmodule
