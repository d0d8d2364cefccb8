// Edge finder output skid buffer

module edge_skid_buffer #(
  parameter int WIDTH = 32,
  parameter bit OUTPUT_OFFER = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             discard,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             pending
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  // Ready from the port only steers these registers and in_ready comes from a flop, so the port's ready path ends here.
  assign in_ready = ~skid_valid;
  assign pending = out_valid | skid_valid;

  // Discard loads nothing and drops the skid entry. An output register that
  // is the port's offer is kept until taken, because an offered transfer
  // completes. One that only feeds later logic is dropped as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (discard) begin
      out_valid <= OUTPUT_OFFER & out_valid & ~out_ready;
      skid_valid <= 1'b0;
    end else if (out_ready | ~out_valid) begin
      out_valid <= skid_valid | (in_valid & in_ready);
      skid_valid <= 1'b0;
    end else if (in_valid & in_ready) begin
      skid_valid <= 1'b1;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if ((out_ready | ~out_valid) & skid_valid) begin
      out_data <= skid_data;
    end else if ((out_ready | ~out_valid) & in_ready) begin
      out_data <= in_data;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (out_valid & ~out_ready & in_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
