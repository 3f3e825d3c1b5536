// Transmit symbol ring: writes from the transmit port and the per-slot symbol window for the lanes.
module rxeq_tx_if #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // TRANSMIT PORT
  input  logic [7:0]         tx_sym,
  input  logic [2:0]         tx_tag,
  input  logic               tx_valid,

  // SAMPLE STAMPS
  input  logic               stamp_valid,
  input  logic [2:0]         stamp_channel,
  output logic [63:0]        symbol_counts,
  output logic [7:0]         half_flags,

  // WINDOW READER
  input  logic               start,
  input  logic [2:0]         start_channel,
  input  logic [8:0]         start_position,     // stamp of the pass's sample
  input  logic [7:0]         start_offset,
  output logic [LANES*8-1:0] symbol,
  output logic [LANES*8-1:0] lagged_symbol,

  // MEMORY WINDOW
  input  logic               window_read,
  input  logic               window_write,
  input  logic [8:0]         window_address,
  input  logic [31:0]        window_write_data,
  output logic               window_grant,
  output logic [31:0]        window_read_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int LAG_DELAY = 6;
  localparam logic [6:0] LAST_READ = 7'd60;     // word 30
  localparam logic [6:0] FIRST_SELECT = 7'd6;   // slot 0
  localparam logic [6:0] LAST_SELECT = 7'd65;   // slot 59
  localparam logic [6:0] READER_END = 7'd66;

  // PORT REGISTER
  logic       port_valid_q;
  logic [7:0] port_symbol_q;
  logic [2:0] port_channel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q   <= 1'b0;
      port_symbol_q  <= '0;
      port_channel_q <= '0;
    end else begin
      port_valid_q   <= tx_valid;
      port_symbol_q  <= tx_sym;
      port_channel_q <= tx_tag;
    end
  end

  // SYMBOL COUNTS
  // Symbol k of a channel goes to ring slot k mod 256. A slot counts as
  // written once the count has passed it. The count also stamps the
  // channel's samples.
  logic [7:0] write_pointer_q [8];
  logic [7:0] wrapped_q;
  logic [7:0] port_pointer;

  assign port_pointer = write_pointer_q[port_channel_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        write_pointer_q[c] <= '0;
      end
      wrapped_q <= '0;
    end else if (port_valid_q) begin
      write_pointer_q[port_channel_q] <= port_pointer + 8'd1;
      if (port_pointer == 8'hFF) begin
        wrapped_q[port_channel_q] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      symbol_counts[8 * c +: 8] = write_pointer_q[c];
    end
  end

  // HALF FLAGS
  // A stamped sample sets its channel's flag and a symbol clears it. A
  // stamp reads the count and flag as they stood before the edge, so a
  // symbol of the same cycle comes after it and its clear wins.
  logic [7:0] half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_q <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (port_valid_q && port_channel_q == 3'(c)) begin
          half_q[c] <= 1'b0;
        end else if (stamp_valid && stamp_channel == 3'(c)) begin
          half_q[c] <= 1'b1;
        end
      end
    end
  end

  assign half_flags = half_q;

  // WRITE QUEUE
  // A ring write waits while the reader fetches the same word, so that a
  // macro row is never read and written in one cycle. The queue only fills
  // when the transmit copy leads a pass by less than one word; a full queue
  // writes regardless, so no symbol is ever lost.
  logic [8:0]  queue_address_q [QUEUE_DEPTH];
  logic [3:0]  queue_mask_q [QUEUE_DEPTH];
  logic [7:0]  queue_symbol_q [QUEUE_DEPTH];
  logic [1:0]  queue_head_q;
  logic [1:0]  queue_tail_q;
  logic [2:0]  queue_count_q;
  logic        queue_full;
  logic        queue_pop;
  logic [8:0]  head_address;
  logic        reader_read;
  logic [8:0]  reader_address;

  assign queue_full = queue_count_q == 3'(QUEUE_DEPTH);
  assign head_address = queue_address_q[queue_head_q];
  assign queue_pop = queue_count_q != 3'd0
                     && (!(reader_read && reader_address == head_address) || queue_full);

  always_ff @(posedge clk) begin
    if (port_valid_q) begin
      queue_address_q[queue_tail_q] <= {port_channel_q, port_pointer[7:2]};
      queue_mask_q[queue_tail_q]    <= 4'b0001 << port_pointer[1:0];
      queue_symbol_q[queue_tail_q]  <= port_symbol_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (port_valid_q) begin
        queue_tail_q <= queue_tail_q + 2'd1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 3'(port_valid_q) - 3'(queue_pop);
    end
  end

  // READER STATE
  // Cycle 0 of the reader is six cycles before slot 0. Word i of the window,
  // counted down from the word holding the newest symbol, is fetched in
  // cycle 2i and arrives in cycle 2i + 3, and slot s selects in cycle s + 6.
  logic       reader_active;
  logic [6:0] reader_cycle;
  logic [2:0] reader_channel;
  logic [5:0] reader_word;
  logic [1:0] newest_byte;
  logic       odd_position;
  logic [7:0] window_slot;
  logic [7:0] reader_count;
  logic       reader_wrapped;
  logic [7:0] ring_slot;
  logic       select_valid;

  assign ring_slot = start_position[8:1] - start_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_cycle  <= '0;
    end else if (start) begin
      reader_active <= 1'b1;
      reader_cycle  <= '0;
    end else if (reader_active) begin
      reader_active <= reader_cycle != READER_END;
      reader_cycle  <= reader_cycle + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      reader_channel <= start_channel;
      reader_word    <= ring_slot[7:2];
      newest_byte    <= ring_slot[1:0];
      odd_position   <= start_position[0];
      window_slot    <= ring_slot;
      reader_count   <= write_pointer_q[start_channel];
      reader_wrapped <= wrapped_q[start_channel];
    end else begin
      if (reader_read) begin
        reader_word <= reader_word - 6'd1;
      end
      if (select_valid) begin
        window_slot <= window_slot - 8'd2;
      end
    end
  end

  assign reader_read = reader_active && !reader_cycle[0] && reader_cycle <= LAST_READ;
  assign reader_address = {reader_channel, reader_word};

  // RING MACRO
  logic        grant_read;
  logic        grant_write;
  logic        ring_read_enable;
  logic [8:0]  ring_read_address;
  logic [31:0] ring_read_data;
  logic        ring_write_enable;
  logic [8:0]  ring_write_address;
  logic [31:0] ring_write_data;
  logic [3:0]  ring_write_mask;

  assign grant_read = window_read && !reader_read;
  assign grant_write = window_write && !queue_pop && queue_count_q == 3'd0;
  assign window_grant = grant_read || grant_write;
  assign window_read_data = ring_read_data;

  assign ring_read_enable = reader_read || grant_read;
  assign ring_read_address = reader_read ? reader_address : window_address;
  assign ring_write_enable = queue_pop || grant_write;
  assign ring_write_address = queue_pop ? head_address : window_address;
  assign ring_write_data = queue_pop ? {4{queue_symbol_q[queue_head_q]}} : window_write_data;
  assign ring_write_mask = queue_pop ? queue_mask_q[queue_head_q] : 4'hF;

  rxeq_sram_512x32 u_txhist (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (ring_read_enable),
    .rd_addr (ring_read_address),
    .rd_data (ring_read_data),
    .wr_en   (ring_write_enable),
    .wr_addr (ring_write_address),
    .wr_data (ring_write_data),
    .wr_mask (ring_write_mask)
  );

  // WINDOW OF TWO WORDS
  // The older word holds the newer symbols. Symbols are numbered from byte 3
  // of the older word down to byte 0 of the newer one.
  logic        word_arrives;
  logic [31:0] older_word_q;
  logic [31:0] newer_word_q;
  logic [7:0]  window_symbols [8];

  assign word_arrives = reader_active && reader_cycle[0] && reader_cycle >= 7'd3
                        && reader_cycle <= LAST_READ + 7'd3;

  always_ff @(posedge clk) begin
    if (word_arrives) begin
      older_word_q <= newer_word_q;
      newer_word_q <= ring_read_data;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window_symbols[k]     = older_word_q[8 * (3 - k) +: 8];
      window_symbols[4 + k] = newer_word_q[8 * (3 - k) +: 8];
    end
  end

  // SYMBOL SELECT
  // Slot s needs the symbols at ring slots r - 2s, r - 2s - 1 and r - 2s - 2,
  // where r holds the newest; an unwritten slot reads as zero.
  logic [2:0] select_first;
  logic [7:0] selected_slot [3];
  logic [7:0] selected [3];

  assign select_valid = reader_active && reader_cycle >= FIRST_SELECT && reader_cycle <= LAST_SELECT;
  assign select_first = 3'd3 - 3'(newest_byte) + {1'b0, reader_cycle[0], 1'b0};

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      selected_slot[m] = window_slot - 8'(m);
      if (reader_wrapped || selected_slot[m] < reader_count) begin
        selected[m] = window_symbols[select_first + 3'(m)];
      end else begin
        selected[m] = 8'd0;
      end
    end
  end

  // LANE SYMBOLS
  // Tap 4s + k sits at position p - 4s - k, p the stamp, and its lagged
  // regressor one position earlier, so lane k takes selected symbol
  // (k + 1 - p[0]) / 2 and (k + 2 - p[0]) / 2.
  logic [LANES*8-1:0] symbol_q;
  logic [LANES*8-1:0] lag_pipe_q [LAG_DELAY];

  always_ff @(posedge clk) begin
    if (select_valid) begin
      for (int k = 0; k < LANES; k++) begin
        symbol_q[8 * k +: 8]      <= odd_position ? selected[k / 2] : selected[(k + 1) / 2];
        lag_pipe_q[0][8 * k +: 8] <= odd_position ? selected[(k + 1) / 2] : selected[(k + 2) / 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 1; d < LAG_DELAY; d++) begin
      lag_pipe_q[d] <= lag_pipe_q[d - 1];
    end
  end

  assign symbol = symbol_q;
  assign lagged_symbol = lag_pipe_q[LAG_DELAY - 1];

endmodule
