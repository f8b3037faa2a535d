// Double-edge pin capture of one link, retimed to the rising edge
module link_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hold,
  input  logic [3:0] pin_data,
  input  logic       pin_ctl,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       byte_error,
  output logic       error_next
);

  logic [3:0] rise_data;
  logic       rise_ctl;
  logic [3:0] fall_data;
  logic       fall_ctl;

  // Pad-side flops
  // Only the rising-edge control flop is reset, so that no byte enters the stream before the pins are sampled. It is
  // also cleared under hold, because the root gate may stop with a held sample in it, which the first edge after the
  // release would otherwise take as a byte.
  always_ff @(posedge clk) begin
    rise_data <= pin_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_ctl <= 1'b0;
    end else begin
      rise_ctl <= pin_ctl & ~hold;
    end
  end

  always_ff @(negedge clk) begin
    fall_data <= pin_data;
    fall_ctl  <= pin_ctl;
  end

  // Retime to the rising edge
  assign error_next = rise_ctl & ~fall_ctl & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_error <= 1'b0;
    end else begin
      byte_valid <= rise_ctl & ~hold;
      byte_error <= error_next;
    end
  end

  always_ff @(posedge clk) begin
    byte_data <= {fall_data, rise_data};
  end

endmodule
