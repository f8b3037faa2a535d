// Output builder: one CSI-2 packet at a time, one byte per cycle, on its own gated clock
//
// On a grant the builder loads the header and starts popping payload words, up to four ahead of the byte it sends.
// A word returns four cycles after its pop, so the header starts one cycle after the first pop and the payload
// follows it with no gap. The CRC-16 follows the payload, low byte first and inverted for a packet with the error
// mark. The clock stays on while a packet waits, while one is sent, and for 16 cycles after the last byte.
module csi2_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        dp_clear,
  input  logic        waiting,
  input  logic        grant_valid,
  input  logic        grant_long,
  input  logic [5:0]  grant_dt,
  input  logic [15:0] grant_wc,
  input  logic [3:0]  grant_vc,
  input  logic        grant_error,
  output logic        word_pop,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        packet_done,
  output logic        out_clk,
  output logic [7:0]  out_data,
  output logic        out_valid
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    HEADER,
    PAYLOAD,
    CHECKSUM
  } phase_t;

  logic        gate_enable;

  phase_t      phase;
  logic [1:0]  step;
  logic        header_long;
  logic        header_error;
  logic [3:0]  header_vc;
  logic [5:0]  header_dt;
  logic [15:0] count;
  logic [10:0] to_pop;
  logic [2:0]  held;
  logic [31:0] buffer [4];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [15:0] crc;
  logic [4:0]  holdoff;

  logic        start;
  logic        cut;
  logic [10:0] grant_words;
  logic        consume;
  logic        last_byte;
  logic [10:0] to_pop_next;
  logic [2:0]  held_next;
  logic [5:0]  ecc;
  logic [7:0]  header_byte;
  logic [7:0]  payload_byte;
  logic [15:0] crc_next;
  logic [7:0]  byte_next;

  // Wake-up flop on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= waiting | grant_valid | (phase != IDLE) | (holdoff != 5'd0);
    end
  end

  clock_gate u_out_gate (
    .clk_in      (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .clk_out     (out_clk)
  );

  assign start = grant_valid & (phase == IDLE) & ~dp_clear;
  assign cut = dp_clear & (phase != IDLE);
  assign grant_words = grant_wc[12:2] + {10'd0, |grant_wc[1:0]};

  // Header bytes
  header_ecc_gen u_ecc (
    .data ({header_vc[3:2], count, header_vc[1:0], header_dt}),
    .ecc  (ecc)
  );

  always_comb begin
    case (step)
      2'd0:    header_byte = {header_vc[1:0], header_dt};
      2'd1:    header_byte = count[7:0];
      2'd2:    header_byte = count[15:8];
      default: header_byte = {header_vc[3:2], ecc};
    endcase
  end

  // Payload bytes from the oldest buffered word
  assign payload_byte = buffer[read_index][step*8+:8];

  csi2_crc16 u_crc (
    .crc_in  (crc),
    .data    (payload_byte),
    .crc_out (crc_next)
  );

  always_comb begin
    case (phase)
      HEADER:   byte_next = header_byte;
      PAYLOAD:  byte_next = payload_byte;
      CHECKSUM: byte_next = (step[0] ? crc[15:8] : crc[7:0]) ^ {8{header_error}};
      default:  byte_next = 8'h00;
    endcase
  end

  assign consume = (phase == PAYLOAD) & ((step == 2'd3) | (count == 16'd1));
  assign last_byte = ((phase == HEADER) & (step == 2'd3) & ~header_long) | ((phase == CHECKSUM) & step[0]);

  // Pops run up to four words ahead of the byte being sent
  assign to_pop_next = start ? (grant_long ? grant_words : 11'd0) : to_pop - {10'd0, word_pop};
  assign held_next = held + {2'd0, word_pop} - {2'd0, consume};

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      to_pop <= 11'd0;
      held <= 3'd0;
      word_pop <= 1'b0;
    end else if (dp_clear) begin
      to_pop <= 11'd0;
      held <= 3'd0;
      word_pop <= 1'b0;
    end else begin
      to_pop <= to_pop_next;
      held <= held_next;
      word_pop <= (to_pop_next != 11'd0) & (held_next < 3'd4);
    end
  end

  // Skid buffer
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
    end else if (dp_clear) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
    end else begin
      if (word_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (consume) begin
        read_index <= read_index + 2'd1;
      end
    end
  end

  always_ff @(posedge out_clk) begin
    if (word_valid) begin
      buffer[write_index] <= word_data;
    end
  end

  // Packet sequence
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= 2'd0;
    end else if (dp_clear) begin
      phase <= IDLE;
      step <= 2'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (start && grant_long && grant_wc != 16'd0) begin
            phase <= LEAD;
          end else if (start) begin
            phase <= HEADER;
          end
        end
        LEAD: begin
          phase <= HEADER;
        end
        HEADER: begin
          step <= step + 2'd1;
          if (step == 2'd3) begin
            if (!header_long) begin
              phase <= IDLE;
            end else if (count != 16'd0) begin
              phase <= PAYLOAD;
            end else begin
              phase <= CHECKSUM;
            end
          end
        end
        PAYLOAD: begin
          step <= consume ? 2'd0 : step + 2'd1;
          if (count == 16'd1) begin
            phase <= CHECKSUM;
          end
        end
        default: begin
          step <= step + 2'd1;
          if (step[0]) begin
            phase <= IDLE;
            step <= 2'd0;
          end
        end
      endcase
    end
  end

  // Header fields; the word count also counts the payload down once the header is out
  always_ff @(posedge out_clk) begin
    if (start) begin
      header_long <= grant_long;
      header_error <= grant_error;
      header_vc <= grant_vc;
      header_dt <= grant_dt;
      count <= grant_wc;
    end else if (phase == PAYLOAD) begin
      count <= count - 16'd1;
    end
  end

  always_ff @(posedge out_clk) begin
    if (start) begin
      crc <= 16'hFFFF;
    end else if (phase == PAYLOAD) begin
      crc <= crc_next;
    end
  end

  // Pad registers and hold-off
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'h00;
      packet_done <= 1'b0;
      holdoff <= 5'd0;
    end else begin
      out_valid <= ~dp_clear & ((phase == HEADER) | (phase == PAYLOAD) | (phase == CHECKSUM));
      out_data <= byte_next;
      packet_done <= ~dp_clear & last_byte;
      if (last_byte || cut) begin
        holdoff <= 5'd16;
      end else if (holdoff != 5'd0) begin
        holdoff <= holdoff - 5'd1;
      end
    end
  end

endmodule
