// Sample FIFO from the sample clock to the core clock, sixteen entries with Gray pointers.
module rxeq_smp_if (
  // sample side
  input  logic        sclk,
  input  logic        srst_n,             // sample reset pin
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [2:0]  smp_tag,
  input  logic        smp_valid,

  // core side
  input  logic        clk,
  input  logic        rst_n,              // core reset pin, not the synchronized one
  input  logic        test_mode,
  output logic        pop_valid,
  output logic [26:0] pop_data,           // {tag[2:0], q[11:0], i[11:0]}
  output logic [8:0]  pop_stamp,          // echo position of the same entry
  input  logic        pop,
  output logic        overflow_event,     // one clk cycle per dropped sample

  // stamps
  output logic        stamp_valid,
  output logic [2:0]  stamp_channel,
  input  logic [63:0] symbol_counts,      // {count[7:0]} of channels 7 to 0
  input  logic [7:0]  half_flags
);

  // RESETS
  // Either pin clears both sides at once. Each side leaves reset on its own
  // clock, after both pins are released.
  logic fifo_rst_n;
  logic write_rst_n;
  logic read_rst_n;

  assign fifo_rst_n = srst_n & rst_n;

  rxeq_reset_sync u_write_reset (
    .clk       (sclk),
    .rst_n_in  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_n_out (write_rst_n)
  );

  rxeq_reset_sync u_read_reset (
    .clk       (clk),
    .rst_n_in  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_n_out (read_rst_n)
  );

  // POINTERS
  logic [4:0] write_binary_q;
  logic [4:0] write_gray_q;
  logic [4:0] read_binary_q;
  logic [4:0] read_gray_q;
  logic [4:0] write_gray_synced;
  logic [4:0] read_gray_synced;

  // STORAGE
  logic [15:0][26:0] entry_q;

  // WRITE SIDE
  logic [4:0] write_binary_next;
  logic       full;
  logic       drop_toggle_q;

  rxeq_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (sclk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_synced)
  );

  assign write_binary_next = write_binary_q + 5'd1;
  assign full = write_gray_q == {~read_gray_synced[4:3], read_gray_synced[2:0]};

  always_ff @(posedge sclk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
      drop_toggle_q  <= 1'b0;
    end else if (smp_valid) begin
      if (full) begin
        drop_toggle_q <= ~drop_toggle_q;
      end else begin
        write_binary_q <= write_binary_next;
        write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge sclk) begin
    if (smp_valid && !full) begin
      entry_q[write_binary_q[3:0]] <= {smp_tag, smp_q, smp_i};
    end
  end

  // STAMPS
  // Each entry that the synchronized write pointer has passed is stamped
  // with {count - 1, half} of its channel, and only then offered to the
  // engine. A stamp takes two cycles, the tag and then the position. The
  // pointer moves by one entry per sclk cycle at most, more than three clk
  // cycles apart, so one stamp in two cycles keeps up. After a clk stop it
  // can jump by several entries, which are then stamped one by one.
  logic [4:0]  stamped_binary_q;           // entries stamped
  logic [4:0]  stamped_gray;
  logic        stamp_due;
  logic        stamp_valid_q;
  logic [2:0]  stamp_channel_q;
  logic [7:0]  stamp_count;
  logic [15:0][8:0] stamp_q;

  assign stamped_gray = stamped_binary_q ^ (stamped_binary_q >> 1);
  assign stamp_due = !stamp_valid_q && stamped_gray != write_gray_synced;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      stamp_valid_q    <= 1'b0;
      stamped_binary_q <= '0;
    end else begin
      stamp_valid_q <= stamp_due;
      if (stamp_valid_q) begin
        stamped_binary_q <= stamped_binary_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stamp_due) begin
      stamp_channel_q <= entry_q[stamped_binary_q[3:0]][26:24];
    end
  end

  assign stamp_count = symbol_counts[8 * stamp_channel_q +: 8];

  always_ff @(posedge clk) begin
    if (stamp_valid_q) begin
      stamp_q[stamped_binary_q[3:0]] <= {stamp_count - 8'd1, half_flags[stamp_channel_q]};
    end
  end

  assign stamp_valid = stamp_valid_q;
  assign stamp_channel = stamp_channel_q;

  // READ SIDE
  // The word is read straight from the storage. The synchronized write
  // pointer only moves past an entry after it has settled, and the reader
  // sees it once it is stamped.
  logic [4:0] read_binary_next;
  logic       empty;

  rxeq_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_synced)
  );

  assign read_binary_next = read_binary_q + 5'd1;
  assign empty = read_binary_q == stamped_binary_q;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
    end else if (pop && !empty) begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign pop_valid = ~empty;
  assign pop_data  = entry_q[read_binary_q[3:0]];
  assign pop_stamp = stamp_q[read_binary_q[3:0]];

  // OVERFLOW
  // A drop flips a toggle on the sample side. The core clock is more than
  // three times faster, so every flip is seen and gives one pulse.
  logic drop_toggle_synced;
  logic drop_toggle_seen_q;

  rxeq_sync #(.WIDTH(1)) u_drop_sync (
    .clk   (clk),
    .rst_n (read_rst_n),
    .d     (drop_toggle_q),
    .q     (drop_toggle_synced)
  );

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      drop_toggle_seen_q <= 1'b0;
    end else begin
      drop_toggle_seen_q <= drop_toggle_synced;
    end
  end

  assign overflow_event = drop_toggle_synced ^ drop_toggle_seen_q;

endmodule
