module result_port
  import glenboro_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        request_accepted,
  input  logic        result_valid,
  input  logic [15:0] result_tag,
  input  logic        result_fill_error,
  input  logic [14:0] result_red,
  input  logic [14:0] result_green,
  input  logic [14:0] result_blue,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        result_credit,
  output logic        pixels_idle
);

  typedef struct packed {
    logic [15:0] tag;
    logic        fill_error;
    logic [14:0] blue;
    logic [14:0] green;
    logic [14:0] red;
  } result_t;

  result_t                    incoming;
  result_t                    entry [RESULT_DEPTH];
  logic [RESULT_DEPTH-1:0]    entry_clk;
  logic [$clog2(RESULT_DEPTH)-1:0] write_pointer;
  logic [$clog2(RESULT_DEPTH)-1:0] read_pointer;
  logic [$clog2(RESULT_DEPTH):0]   stored;
  logic [7:0]                 in_flight;

  logic    output_valid;
  result_t output_data;
  logic    output_clk;
  logic    output_free;
  logic    load_buffer;
  logic    load_direct;
  logic    write_buffer;

  // fill error clears the colour
  always_comb begin
    incoming.tag = result_tag;
    incoming.fill_error = result_fill_error;
    incoming.blue = result_fill_error ? 15'd0 : result_blue;
    incoming.green = result_fill_error ? 15'd0 : result_green;
    incoming.red = result_fill_error ? 15'd0 : result_red;
  end

  // an empty buffer passes a result straight to the output register
  assign output_free = !output_valid || res_ready;
  assign load_buffer = output_free && stored != '0;
  assign load_direct = output_free && stored == '0 && result_valid;
  assign write_buffer = result_valid && !load_direct;

  genvar i;

  // result buffer, one clock gate per entry
  for (i = 0; i < RESULT_DEPTH; i++) begin : entries
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_buffer && write_pointer == i),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    result_t held;

    always_ff @(posedge entry_clk[i]) begin
      held <= incoming;
    end

    assign entry[i] = held;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (write_buffer) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load_buffer) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + write_buffer - load_buffer;
    end
  end

  // credits bound the results in flight, so the buffer never overflows
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(write_buffer && !load_buffer && stored == ($clog2(RESULT_DEPTH) + 1)'(RESULT_DEPTH)));
    end
  end

  // output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_buffer || load_direct),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= load_buffer ? entry[read_pointer] : incoming;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      result_credit <= 1'b0;
    end else begin
      output_valid <= load_buffer || load_direct || !output_free;
      result_credit <= res_valid && res_ready;
    end
  end

  // the reset register clears res_valid in the reset's first cycle
  assign res_valid = output_valid && !reset;
  assign res_data = {output_data.tag, 2'b00, output_data.fill_error, output_data.blue, output_data.green, output_data.red};

  // requests accepted but not yet in the buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + request_accepted - result_valid;
    end
  end

  assign pixels_idle = in_flight == '0 && !request_accepted;

endmodule
