// Egress: buffers three 256-bit rows from the buffer manager and sends them as 32-bit words on the
// east port, with read responses from the configuration registers inserted as 16-word frames.
// It asks for the next frame start with the slot_req toggle early enough for back-to-back frames,
// returns one row credit per consumed row, and counts frames sent across a closed gate. Every
// signal from or to the clk_mem domain is sampled or changed only in line_phase 0 and 2 cycles.
module egress
  import hfb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          line_phase,
  input  logic                mem_down,
  input  logic                row_valid,
  input  logic [255:0]        row_data,
  input  logic                row_first,
  input  logic                row_last,
  input  logic [5:0]          row_bytes,
  input  logic [LEN_BITS-1:0] row_frame_bytes,
  input  logic [2:0]          row_class,
  output logic                row_done,
  output logic                slot_req,
  input  logic                resp_valid,
  input  logic [15:0]         resp_addr,
  input  logic [31:0]         resp_data,
  input  logic [2:0]          resp_class,
  output logic                resp_taken,
  input  logic [CLASSES-1:0]  class_open,
  output logic [31:0]         overrun_count,
  output logic [31:0]         eg_data,
  output logic [3:0]          eg_ctl,
  output logic                eg_valid,
  input  logic                eg_ready
);

  localparam logic [1:0] KIND_NEXT = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_LAST = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  // A row credit takes about eight line cycles to come back, and a frame's last row can hold a
  // single word. With three rows the two rows behind the one being sent hold at least nine
  // words, so the next row always arrives before it is needed.
  localparam int ROWS = 3;
  localparam logic [1:0] LAST_SLOT = 2'(ROWS - 1);

  logic sample;
  logic row_arrive;
  logic resp_arrive;

  // row buffer
  logic [255:0] slot_data [ROWS];
  logic [ROWS-1:0] slot_last;
  logic [5:0] slot_bytes [ROWS];
  logic [LEN_BITS-1:0] slot_frame_bytes [ROWS];
  logic [2:0] slot_class [ROWS];
  logic [ROWS-1:0] slot_full;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [1:0] release_pending;

  // latched response
  logic resp_clk;
  logic resp_pending;
  logic [15:0] resp_addr_held;
  logic [31:0] resp_data_held;
  logic [2:0] resp_class_held;
  logic resp_word_clk;
  logic [31:0] resp_data_word;

  // slot requests
  logic outstanding;
  logic next_ready;
  logic request;

  // serializer
  logic load;
  logic busy;
  logic is_resp;
  logic abort_pending;
  logic abort_now;
  logic [3:0] word_index;
  logic [9:0] words_left;
  logic [2:0] frame_class;
  logic row_available;
  logic [31:0] row_word;
  logic [2:0] row_last_index;
  logic row_end;
  logic frame_end;
  logic [2:0] keep_bytes;
  logic [31:0] row_word_masked;
  logic [31:0] resp_word;
  logic start_resp;
  logic start_row;
  logic continue_row;
  logic continue_resp;
  logic word_valid;
  logic [31:0] word_data;
  logic [1:0] word_kind;
  logic [1:0] word_empty;
  logic [2:0] word_class;
  logic row_release;

  // overrun
  logic [CLASSES-1:0] class_open_held;
  logic [2:0] out_class;
  logic frame_overrun;
  logic transfer;
  logic out_closed;
  logic out_first;
  logic overrun_hit;
  logic [1:0] overrun_pending;

  assign sample = ~line_phase[0];
  assign row_arrive = sample & row_valid & ~mem_down;
  assign resp_arrive = sample & resp_valid & outstanding & ~mem_down;

  // row slots

  for (genvar k = 0; k < ROWS; k++) begin : g_slot
    logic slot_clk;
    logic [255:0] data;
    logic last;
    logic [5:0] bytes;
    logic [LEN_BITS-1:0] frame_bytes;
    logic [2:0] class_code;

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (row_arrive & (write_ptr == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= row_data;
      last <= row_last;
      bytes <= row_bytes;
      frame_bytes <= row_frame_bytes;
      class_code <= row_class;
    end

    assign slot_data[k] = data;
    assign slot_last[k] = last;
    assign slot_bytes[k] = bytes;
    assign slot_frame_bytes[k] = frame_bytes;
    assign slot_class[k] = class_code;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else if (mem_down) begin
      slot_full <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (row_arrive) begin
        slot_full[write_ptr] <= 1'b1;
        write_ptr <= (write_ptr == LAST_SLOT) ? 2'd0 : write_ptr + 2'd1;
      end
      if (row_release) begin
        slot_full[read_ptr] <= 1'b0;
        read_ptr <= (read_ptr == LAST_SLOT) ? 2'd0 : read_ptr + 2'd1;
      end
    end
  end

  // response latch

  clock_gate u_resp_gate (
    .clk       (clk),
    .enable    (resp_arrive),
    .scan_en   (scan_en),
    .gated_clk (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    resp_addr_held <= resp_addr;
    resp_data_held <= resp_data;
    resp_class_held <= resp_class;
  end

  // The next response can arrive while word 0 still waits for eg_ready, so the data word is
  // copied into the serializer as the response starts.
  clock_gate u_resp_word_gate (
    .clk       (clk),
    .enable    (load & start_resp),
    .scan_en   (scan_en),
    .gated_clk (resp_word_clk)
  );

  always_ff @(posedge resp_word_clk) begin
    resp_data_word <= resp_data_held;
  end

  // word selection

  assign load = ~eg_valid | eg_ready;
  assign abort_now = busy & (abort_pending | mem_down);
  assign row_available = slot_full[read_ptr];

  assign row_word = slot_data[read_ptr][32*word_index[2:0] +: 32];
  assign row_last_index = 3'((slot_bytes[read_ptr] - 6'd1) >> 2);
  assign row_end = word_index[2:0] == row_last_index;
  assign frame_end = row_end & slot_last[read_ptr];
  assign keep_bytes = {slot_bytes[read_ptr][1:0] == 2'd0, slot_bytes[read_ptr][1:0]};

  // Bytes past the frame end in its last word are cleared
  always_comb begin
    row_word_masked = row_word;
    if (frame_end) begin
      for (int j = 0; j < 4; j++) begin
        if (3'(j) >= keep_bytes) begin
          row_word_masked[8*j +: 8] = 8'd0;
        end
      end
    end
  end

  always_comb begin
    case (word_index)
      4'd0: resp_word = {8'hFF, 8'h00, resp_addr_held};
      4'd1: resp_word = resp_data_word;
      default: resp_word = 32'd0;
    endcase
  end

  assign continue_row = busy & ~is_resp & ~abort_now & row_available;
  assign continue_resp = busy & is_resp & ~abort_now;
  assign start_resp = ~busy & ~mem_down & resp_pending;
  assign start_row = ~busy & ~mem_down & ~resp_pending & row_available;
  assign word_valid = abort_now | continue_row | continue_resp | start_resp | start_row;
  assign row_release = load & (continue_row | start_row) & row_end;

  always_comb begin
    word_data = 32'd0;
    word_kind = KIND_NEXT;
    word_empty = 2'd0;
    word_class = frame_class;
    if (abort_now) begin
      word_kind = KIND_ABORT;
    end else if (continue_row || start_row) begin
      word_data = row_word_masked;
      if (start_row) begin
        word_kind = KIND_FIRST;
        word_class = slot_class[read_ptr];
      end else if (frame_end) begin
        word_kind = KIND_LAST;
        word_empty = 2'(-slot_bytes[read_ptr][1:0]);
      end
    end else if (continue_resp || start_resp) begin
      word_data = resp_word;
      if (start_resp) begin
        word_kind = KIND_FIRST;
        word_class = resp_class_held;
      end else if (word_index == 4'd15) begin
        word_kind = KIND_LAST;
      end
    end
  end

  // serializer and output registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      eg_data <= '0;
      eg_ctl <= '0;
      out_class <= '0;
      busy <= 1'b0;
      is_resp <= 1'b0;
      word_index <= '0;
      words_left <= '0;
      frame_class <= '0;
    end else if (load) begin
      eg_valid <= word_valid;
      eg_data <= word_data;
      eg_ctl <= {word_kind, word_empty};
      out_class <= word_class;
      if (abort_now) begin
        busy <= 1'b0;
        word_index <= '0;
      end else if (start_resp) begin
        busy <= 1'b1;
        is_resp <= 1'b1;
        word_index <= 4'd1;
        words_left <= 10'(RESP_WORDS - 1);
        frame_class <= resp_class_held;
      end else if (continue_resp) begin
        busy <= word_index != 4'd15;
        word_index <= word_index + 4'd1;
        words_left <= words_left - 10'd1;
      end else if (start_row || continue_row) begin
        busy <= ~frame_end;
        is_resp <= 1'b0;
        word_index <= row_end ? 4'd0 : word_index + 4'd1;
        if (start_row) begin
          words_left <= 10'((13'(slot_frame_bytes[read_ptr]) + 13'd3) >> 2) - 10'd1;
          frame_class <= slot_class[read_ptr];
        end else begin
          words_left <= words_left - 10'd1;
        end
      end
    end
  end

  // A domain reset of clk_mem ends the frame in progress with an abort word, even when the
  // reset is already over by the time the next word can be loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
    end else if (load && abort_now) begin
      abort_pending <= 1'b0;
    end else if (mem_down && busy) begin
      abort_pending <= 1'b1;
    end
  end

  // handshakes with clk_mem

  assign request = sample & ~outstanding & ~next_ready & (~busy | (words_left <= 10'(RESP_WORDS)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_req <= 1'b0;
      row_done <= 1'b0;
      resp_taken <= 1'b0;
      outstanding <= 1'b0;
      next_ready <= 1'b0;
      resp_pending <= 1'b0;
      release_pending <= '0;
    end else if (mem_down) begin
      slot_req <= 1'b0;
      row_done <= 1'b0;
      resp_taken <= 1'b0;
      outstanding <= 1'b0;
      next_ready <= 1'b0;
      resp_pending <= 1'b0;
      release_pending <= '0;
    end else begin
      if (request) begin
        slot_req <= ~slot_req;
        outstanding <= 1'b1;
      end else if (resp_arrive || (row_arrive && row_first)) begin
        outstanding <= 1'b0;
      end

      if (resp_arrive || (row_arrive && row_first)) begin
        next_ready <= 1'b1;
      end else if (load && (start_row || start_resp)) begin
        next_ready <= 1'b0;
      end

      if (resp_arrive) begin
        resp_taken <= ~resp_taken;
        resp_pending <= 1'b1;
      end else if (load && start_resp) begin
        resp_pending <= 1'b0;
      end

      if (sample && release_pending != 2'd0) begin
        row_done <= ~row_done;
        release_pending <= release_pending - 2'd1 + {1'b0, row_release};
      end else begin
        release_pending <= release_pending + {1'b0, row_release};
      end
    end
  end

  // gate overrun count

  assign transfer = eg_valid & eg_ready;
  assign out_closed = ~class_open_held[out_class];
  assign out_first = eg_ctl[3:2] == KIND_FIRST;
  assign overrun_hit = transfer & out_closed & (out_first | ~frame_overrun);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_open_held <= '1;
      frame_overrun <= 1'b0;
      overrun_pending <= '0;
      overrun_count <= '0;
    end else begin
      if (sample) begin
        class_open_held <= class_open;
      end
      if (transfer) begin
        frame_overrun <= out_closed | (frame_overrun & ~out_first);
      end
      // Two frames can each be hit between samples, on a last word and the next first word
      if (sample) begin
        overrun_pending <= {1'b0, overrun_hit};
        overrun_count <= overrun_count + 32'(overrun_pending);
      end else begin
        overrun_pending <= overrun_pending + {1'b0, overrun_hit};
      end
    end
  end

endmodule
