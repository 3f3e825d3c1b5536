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
  // Each pin resets its own side only. The other side learns of it through a
  // request and acknowledge in both directions. The pointers and the drop
  // toggle have no reset: each side clears them only while the other side is
  // known to be held, and runs again once both sides are clear.
  logic write_rst_n;
  logic read_rst_n;

  rxeq_reset_sync u_write_reset (
    .clk       (sclk),
    .rst_n_in  (srst_n),
    .test_mode (test_mode),
    .rst_n_out (write_rst_n)
  );

  rxeq_reset_sync u_read_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (read_rst_n)
  );

  logic write_restart_q;                  // sample side reset and not yet cleared
  logic write_cleared_q;
  logic write_ack_q;                      // held and cleared for a core-side request
  logic write_done_q;
  logic write_seen_q;                     // a core-side request or clean flag is still seen
  logic write_hold;
  logic write_clear;
  logic core_pin_synced;
  logic read_restart_synced;
  logic read_clean_synced;

  logic read_restart_q;                   // core side reset and not yet cleared
  logic [2:0] read_cleared_q;
  logic read_clean_q;                     // held and cleared while the sample side was held
  logic read_hold;
  logic read_clear;
  logic write_restart_synced;
  logic write_ack_synced;
  logic write_seen_synced;

  // Sample side handshake
  // The rst_n level only times the release. A pulse too short for it is
  // still caught by the core side's restart flag.
  rxeq_plain_sync u_core_pin_sync (
    .clk (sclk),
    .d   (rst_n),
    .q   (core_pin_synced)
  );

  rxeq_plain_sync u_read_restart_sync (
    .clk (sclk),
    .d   (read_restart_q),
    .q   (read_restart_synced)
  );

  rxeq_plain_sync u_read_clean_sync (
    .clk (sclk),
    .d   (read_clean_q),
    .q   (read_clean_synced)
  );

  assign write_hold  = ~write_rst_n | ~core_pin_synced | (write_restart_q & ~write_done_q)
                     | (read_restart_synced & ~read_clean_synced);
  assign write_clear = write_hold & (read_restart_synced | read_clean_synced);

  always_ff @(posedge sclk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_restart_q <= 1'b1;
    end else if (write_done_q) begin
      write_restart_q <= 1'b0;
    end
  end

  always_ff @(posedge sclk) begin
    write_cleared_q <= write_clear & read_restart_synced;
    write_ack_q     <= write_clear & read_restart_synced & write_cleared_q;
    write_done_q    <= write_clear & write_restart_q & read_clean_synced;
    write_seen_q    <= read_restart_synced | read_clean_synced;
  end

  // Core side handshake
  // The restart flag waits for the sample side's own acknowledge, so that the
  // sample side is cleared after every rst_n. The core side runs again only
  // when the sample side no longer sees its request or clean flag, so neither
  // can be taken later for a fresh one.
  rxeq_plain_sync u_write_restart_sync (
    .clk (clk),
    .d   (write_restart_q),
    .q   (write_restart_synced)
  );

  rxeq_plain_sync u_write_ack_sync (
    .clk (clk),
    .d   (write_ack_q),
    .q   (write_ack_synced)
  );

  rxeq_plain_sync u_write_seen_sync (
    .clk (clk),
    .d   (write_seen_q),
    .q   (write_seen_synced)
  );

  assign read_hold  = ~read_rst_n | read_restart_q | write_restart_synced | write_ack_synced
                    | write_seen_synced;
  assign read_clear = read_hold & (write_restart_synced | write_ack_synced);

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_restart_q <= 1'b1;
    end else if (read_clean_q && write_ack_synced) begin
      read_restart_q <= 1'b0;
    end
  end

  // The clean flag trails the cleared pointer by three clk cycles, more than
  // the 12.5 ns that bounds each crossing path, so the sample side never sees
  // the flag before the new pointer.
  always_ff @(posedge clk) begin
    read_cleared_q <= {read_cleared_q[1:0], read_clear};
    read_clean_q   <= read_clear & (&read_cleared_q);
  end

  // POINTERS
  logic [4:0] write_binary;
  logic [4:0] write_gray_q;
  logic [4:0] read_binary_q;
  logic [4:0] read_gray_q;
  logic [4:0] write_gray_synced;
  logic [4:0] read_gray_synced;

  // STORAGE
  logic [15:0][26:0] entry_q;

  // WRITE SIDE
  // The binary pointer is decoded from the Gray one, in which a push changes
  // one bit. A push that meets the assertion of srst_n then leaves a valid
  // pointer, and its entry was written whether or not the pointer moved.
  logic [4:0] write_binary_next;
  logic       full;
  logic       drop_toggle_q;

  rxeq_plain_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk (sclk),
    .d   (read_gray_q),
    .q   (read_gray_synced)
  );

  always_comb begin
    write_binary[4] = write_gray_q[4];
    for (int index = 3; index >= 0; index--) begin
      write_binary[index] = write_binary[index + 1] ^ write_gray_q[index];
    end
  end

  assign write_binary_next = write_binary + 5'd1;
  assign full = write_gray_q == {~read_gray_synced[4:3], read_gray_synced[2:0]};

  always_ff @(posedge sclk) begin
    if (write_clear) begin
      write_gray_q  <= '0;
      drop_toggle_q <= 1'b0;
    end else if (smp_valid && !write_hold) begin
      if (full) begin
        drop_toggle_q <= ~drop_toggle_q;
      end else begin
        write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  // The entry at the pointer is free, so its write needs no hold. Gating it
  // with write_hold would let srst_n split a push from its entry.
  always_ff @(posedge sclk) begin
    if (smp_valid && !full) begin
      entry_q[write_binary[3:0]] <= {smp_tag, smp_q, smp_i};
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
  assign stamp_due = !read_hold && !stamp_valid_q && stamped_gray != write_gray_synced;

  // The stamp pointer is cleared with the read pointer, while the other side
  // is held, and stamps nothing until the hold ends.
  always_ff @(posedge clk) begin
    if (read_clear) begin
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

  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
    end else if (pop && pop_valid) begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign pop_valid = ~empty & ~read_hold;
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

  // The toggle is cleared only while this side is held, so a clear is never counted.
  assign overflow_event = (drop_toggle_synced ^ drop_toggle_seen_q) & ~read_hold;

endmodule
