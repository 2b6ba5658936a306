// Cost input skid buffer

module sgm_cost_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cost_valid,
  output logic        cost_ready,
  input  logic [55:0] cost_data,
  input  logic        cost_stripe,
  input  logic        cost_row_end,
  input  logic        accept,
  output logic        beat_valid,
  output logic [55:0] beat_data,
  output logic        beat_stripe,
  output logic        beat_row_end,
  input  logic        beat_pop
);

  localparam int ENTRIES = 3;
  localparam int BEAT_BITS = 58;

  // input stage
  logic                 input_valid;
  logic [BEAT_BITS-1:0] input_beat;
  logic                 input_ready;
  logic                 input_taken;

  // queue
  logic [BEAT_BITS-1:0] entry [ENTRIES];
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic                 ready_next;
  logic [BEAT_BITS-1:0] head;

  // capture the pins every cycle
  // The pin flops carry no reset and no enable, because the pin-to-flop budget leaves
  // about 300 ps. Whether the captured beat is real is decided by input_ready instead.
  always_ff @(posedge clk) begin
    input_valid <= cost_valid;
    input_beat <= {cost_row_end, cost_stripe, cost_data};
  end

  // remember whether ready was offered with the captured beat
  // Clearing it at the edge that first samples rst_n low drops a beat transferred at that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_ready <= 1'b0;
    end else begin
      input_ready <= cost_ready;
    end
  end

  assign input_taken = input_valid && input_ready;

  // write and read the queue
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (input_taken && write_pointer == 2'(i)) begin
        entry[i] <= input_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (input_taken) begin
        write_pointer <= (write_pointer == 2'(ENTRIES - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (beat_pop) begin
        read_pointer <= (read_pointer == 2'(ENTRIES - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  assign count_next = count + 2'(input_taken) - 2'(beat_pop);

  // offer ready only with room for every beat in flight
  // A beat offered in the next cycle is written two edges from now, after the beat that
  // may be transferred at this edge, and both must fit beside the beats held after this edge.
  assign ready_next = accept && ({1'b0, count_next} + 3'(cost_ready) <= 3'(ENTRIES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_ready <= 1'b0;
    end else begin
      cost_ready <= ready_next;
    end
  end

  // present the head beat
  always_comb begin
    case (read_pointer)
      2'd1: head = entry[1];
      2'd2: head = entry[2];
      default: head = entry[0];
    endcase
  end

  assign beat_valid = count != 2'd0;
  assign {beat_row_end, beat_stripe, beat_data} = head;

  // check queue bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(input_taken && !beat_pop && count == 2'(ENTRIES)))
        else $error("sgm_cost_skid: beat written into a full queue");
      assert (!(beat_pop && count == 2'd0))
        else $error("sgm_cost_skid: pop from an empty queue");
    end
  end

endmodule
