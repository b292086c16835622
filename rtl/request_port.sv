module request_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        config_hold,
  input  logic        bist_hold,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [63:0] req_data,
  output logic        request_valid,
  input  logic        request_ready,
  output logic [63:0] request_data,
  output logic        request_accepted
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        accept;
  logic        advance;

  // ready is the skid register's state; the reset and the holds are register
  // outputs too, and gating with them keeps a request out of their first cycle
  assign req_ready = !skid_valid && !reset && !config_hold && !bist_hold;

  assign accept = req_valid && req_ready;
  assign advance = !request_valid || request_ready;

  // handshake control
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      skid_valid <= 1'b0;
      request_accepted <= 1'b0;
    end else begin
      request_accepted <= accept;
      if (advance) begin
        request_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // request registers
  always_ff @(posedge clk) begin
    if (advance && (skid_valid || accept)) begin
      request_data <= skid_valid ? skid_data : req_data;
    end
    if (accept) begin
      skid_data <= req_data;
    end
  end

endmodule
