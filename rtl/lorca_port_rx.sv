// ----------------------------------------------------------------------------
// lorca_port_rx.sv    Port receiver and port buffer
// ----------------------------------------------------------------------------

module lorca_port_rx #(
  parameter logic [2:0] PORT_INDEX = 3'd0
) (
  input  logic        clk_fe,
  input  logic        clk_xoff,
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic        rst_fe_n,
  input  logic        rst_bridge_fe_n,
  input  logic        rst_bridge_core_n,
  input  logic [3:0]  data,
  input  logic        frame,
  output logic        xoff,
  input  logic        port_enable,
  input  logic [7:0]  xoff_on,
  input  logic [7:0]  xoff_off,
  input  logic        snapshot_load_fe,
  output logic [15:0] accepted_count,
  output logic [15:0] discarded_count,
  output logic        frag_ready,
  output logic [6:0]  frag_words,
  output logic        frag_next_ready,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [15:0] rd_data
);

  import lorca_crc_pkg::*;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_ACTIVE,
    FRAME_SKIP
  } frame_state_t;

  typedef enum logic [1:0] {
    AHEAD_IDLE,
    AHEAD_PENDING,
    AHEAD_LOADED
  } ahead_state_t;

  function automatic logic [8:0] binary_to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] gray_to_binary(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  // Front-end side
  logic [3:0]   data_capture;
  logic         frame_capture;
  frame_state_t frame_state;
  logic [11:0]  assembly;
  logic [1:0]   nibble_count;
  logic [15:0]  word;
  logic         word_valid;
  logic         header_due;
  logic [5:0]   payload_left;
  logic [15:0]  crc;

  logic         header_word;
  logic         payload_word;
  logic         crc_word;
  logic         fragment_done;
  logic         fragment_accept;
  logic         fragment_discard;
  logic         store;
  logic [15:0]  store_data;

  logic [8:0]   write_pointer;
  logic [8:0]   commit_pointer;
  logic [8:0]   publish_pointer;
  logic [8:0]   publish_gray;
  logic [8:0]   publish_gray_change;
  logic [8:0]   release_gray_fe;
  logic [8:0]   release_pointer_fe;
  logic [8:0]   fill;

  logic [15:0]  accepted_total;
  logic [15:0]  discarded_total;

  logic         word_enable;
  logic         crc_enable;
  logic         write_pointer_enable;
  logic         publish_pointer_enable;
  logic         publish_gray_enable;
  logic         release_pointer_fe_enable;
  logic         accepted_enable;
  logic         discarded_enable;
  logic         snapshot_enable;
  logic         clk_word;
  logic         clk_crc;
  logic         clk_write_pointer;
  logic         clk_publish_pointer;
  logic         clk_publish_gray;
  logic         clk_release_pointer_fe;
  logic         clk_accepted;
  logic         clk_discarded;
  logic         clk_snapshot;

  // Core side
  logic [8:0]   publish_gray_core;
  logic [8:0]   published_next;
  logic [8:0]   published;
  logic [8:0]   read_pointer;
  logic [8:0]   release_gray;
  logic [5:0]   read_remaining;
  logic         read_idle;
  ahead_state_t ahead_state;
  logic [8:0]   ahead_pointer;
  logic [8:0]   ahead_distance;
  logic [8:0]   ahead_distance_last;
  logic         ahead_covered;
  logic         ahead_beyond;
  logic         next_published;
  logic         idle_request;
  logic         chain_request;
  logic         ahead_request;
  logic [8:0]   return_pointer;
  logic [1:0]   ahead_return;
  logic [1:0]   header_return;
  logic [1:0]   valid_return;
  logic [1:0]   header_count;
  logic [15:0]  header_stored;
  logic [15:0]  header_next;
  logic [15:0]  header_after;
  logic [15:0]  header_taken;
  logic [1:0]   header_slot;
  logic [2:0]   return_into;
  logic         head_complete;
  logic         next_complete;
  logic         next_announced;
  logic [6:0]   return_words;

  logic         first_strobe;
  logic         payload_strobe;
  logic         buffer_read;
  logic [8:0]   buffer_address;
  logic [15:0]  buffer_data;

  logic         published_enable;
  logic         release_gray_enable;
  logic         header_stored_enable;
  logic         header_next_enable;
  logic         header_after_enable;
  logic         header_taken_enable;
  logic         ahead_enable;
  logic         read_enable;
  logic         clk_published;
  logic         clk_release_gray;
  logic         clk_header_stored;
  logic         clk_header_next;
  logic         clk_header_after;
  logic         clk_header_taken;
  logic         clk_ahead;
  logic         clk_read;

  // ---------------------------------------------------------------------------
  // Pad capture
  // ---------------------------------------------------------------------------

  // The frame reads as high from reset, so FRAME_SKIP waits for a frame
  // in progress at the release to end
  always_ff @(posedge clk_fe or negedge rst_bridge_fe_n) begin
    if (!rst_bridge_fe_n) begin
      data_capture <= 4'h0;
      frame_capture <= 1'b1;
    end else begin
      data_capture <= data;
      frame_capture <= frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Fragment check
  // ---------------------------------------------------------------------------

  // The CRC word arrives one cycle after its last nibble, together with the
  // frame sample that shows whether the frame ended on time
  assign header_word      = word_valid && header_due;
  assign payload_word     = word_valid && !header_due && (payload_left != 6'd0);
  assign crc_word         = word_valid && !header_due && (payload_left == 6'd0);

  assign fragment_done    = (frame_state == FRAME_ACTIVE)
                            && (crc_word
                                || !frame_capture
                                || (header_word && (word[5:0] == 6'd0))
                                || ((header_word || payload_word) && fill[8]));
  assign fragment_accept  = fragment_done && crc_word && !frame_capture && (crc == word);
  assign fragment_discard = fragment_done && !fragment_accept;

  assign store            = (frame_state == FRAME_ACTIVE) && (header_word || payload_word) && !fragment_done;
  assign store_data       = header_word ? {PORT_INDEX, word[12:0]} : word;

  always_ff @(posedge clk_fe or negedge rst_bridge_fe_n) begin
    if (!rst_bridge_fe_n) begin
      frame_state <= FRAME_SKIP;
      assembly <= 12'h000;
      nibble_count <= 2'd0;
      word_valid <= 1'b0;
      header_due <= 1'b0;
      payload_left <= 6'd0;
    end else begin
      word_valid <= 1'b0;

      case (frame_state)
        FRAME_IDLE: begin
          if (frame_capture) begin
            if (port_enable) begin
              frame_state <= FRAME_ACTIVE;
              assembly <= {8'h00, data_capture};
              nibble_count <= 2'd1;
              header_due <= 1'b1;
            end else begin
              frame_state <= FRAME_SKIP;
            end
          end
        end

        FRAME_ACTIVE: begin
          if (fragment_done) begin
            frame_state <= frame_capture ? FRAME_SKIP : FRAME_IDLE;
          end else begin
            assembly <= {assembly[7:0], data_capture};
            nibble_count <= nibble_count + 2'd1;
            if (nibble_count == 2'd3) begin
              word_valid <= 1'b1;
            end
          end

          if (header_word) begin
            header_due <= 1'b0;
            payload_left <= word[5:0];
          end

          if (payload_word) begin
            payload_left <= payload_left - 6'd1;
          end
        end

        default: begin
          if (!frame_capture) begin
            frame_state <= FRAME_IDLE;
          end
        end
      endcase
    end
  end

  // Word register
  assign word_enable = (frame_state == FRAME_ACTIVE) && !fragment_done && (nibble_count == 2'd3);

  lorca_clock_gate u_cg_word (
    .clk_in      (clk_fe),
    .enable      (word_enable),
    .test_enable (scan_en),
    .clk_out     (clk_word)
  );

  always_ff @(posedge clk_word or negedge rst_bridge_fe_n) begin
    if (!rst_bridge_fe_n) begin
      word <= 16'h0000;
    end else begin
      word <= {assembly, data_capture};
    end
  end

  // Fragment CRC, restarted at the first nibble
  assign crc_enable = ((frame_state == FRAME_IDLE) && frame_capture && port_enable)
                      || ((frame_state == FRAME_ACTIVE) && (header_word || payload_word));

  lorca_clock_gate u_cg_crc (
    .clk_in      (clk_fe),
    .enable      (crc_enable),
    .test_enable (scan_en),
    .clk_out     (clk_crc)
  );

  always_ff @(posedge clk_crc or negedge rst_bridge_fe_n) begin
    if (!rst_bridge_fe_n) begin
      crc <= 16'hffff;
    end else if (frame_state == FRAME_ACTIVE) begin
      crc <= crc16_word(crc, word);
    end else begin
      crc <= 16'hffff;
    end
  end

  // ---------------------------------------------------------------------------
  // Write side pointers
  // ---------------------------------------------------------------------------

  // Words are written as they complete and a discard rolls the write pointer
  // back to the commit point
  assign write_pointer_enable = fragment_discard || store;

  lorca_clock_gate u_cg_write_pointer (
    .clk_in      (clk_fe),
    .enable      (write_pointer_enable),
    .test_enable (scan_en),
    .clk_out     (clk_write_pointer)
  );

  always_ff @(posedge clk_write_pointer or negedge rst_bridge_fe_n) begin
    if (!rst_bridge_fe_n) begin
      write_pointer <= 9'd0;
    end else if (fragment_discard) begin
      write_pointer <= commit_pointer;
    end else begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // The commit point is published one word per cycle, so every Gray step
  // the core can sample is a single-bit change
  assign publish_pointer_enable = publish_pointer != commit_pointer;

  lorca_clock_gate u_cg_publish_pointer (
    .clk_in      (clk_fe),
    .enable      (publish_pointer_enable),
    .test_enable (scan_en),
    .clk_out     (clk_publish_pointer)
  );

  always_ff @(posedge clk_publish_pointer or negedge rst_bridge_fe_n) begin
    if (!rst_bridge_fe_n) begin
      publish_pointer <= 9'd0;
    end else begin
      publish_pointer <= publish_pointer + 9'd1;
    end
  end

  // Written in every cycle, so the gate opens only when the copy would change
  assign publish_gray_enable = publish_gray != binary_to_gray(publish_pointer);

  lorca_clock_gate u_cg_publish_gray (
    .clk_in      (clk_fe),
    .enable      (publish_gray_enable),
    .test_enable (scan_en),
    .clk_out     (clk_publish_gray)
  );

  always_ff @(posedge clk_publish_gray or negedge rst_bridge_fe_n) begin
    if (!rst_bridge_fe_n) begin
      publish_gray <= 9'd0;
    end else begin
      publish_gray <= binary_to_gray(publish_pointer);
    end
  end

  // The commit point shares its gate with the accepted fragment counter
  assign accepted_enable = fragment_accept;

  lorca_clock_gate u_cg_accepted (
    .clk_in      (clk_fe),
    .enable      (accepted_enable),
    .test_enable (scan_en),
    .clk_out     (clk_accepted)
  );

  always_ff @(posedge clk_accepted or negedge rst_bridge_fe_n) begin
    if (!rst_bridge_fe_n) begin
      commit_pointer <= 9'd0;
    end else begin
      commit_pointer <= write_pointer;
    end
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_release_sync
    lorca_sync u_sync (
      .clk      (clk_fe),
      .rst_n    (rst_bridge_fe_n),
      .data_in  (release_gray[bit_index]),
      .data_out (release_gray_fe[bit_index])
    );
  end

  // Written in every cycle, so the gate opens only when the value would
  // change. The comparison is made in Gray code, which keeps the decode of
  // the synchronizer output out of the gate's enable.
  assign release_pointer_fe_enable = binary_to_gray(release_pointer_fe) != release_gray_fe;

  lorca_clock_gate u_cg_release_pointer_fe (
    .clk_in      (clk_fe),
    .enable      (release_pointer_fe_enable),
    .test_enable (scan_en),
    .clk_out     (clk_release_pointer_fe)
  );

  always_ff @(posedge clk_release_pointer_fe or negedge rst_bridge_fe_n) begin
    if (!rst_bridge_fe_n) begin
      release_pointer_fe <= 9'd0;
    end else begin
      release_pointer_fe <= gray_to_binary(release_gray_fe);
    end
  end

  // ---------------------------------------------------------------------------
  // Fill level and XOFF
  // ---------------------------------------------------------------------------

  // fill reaches 256 when the buffer is full, so bit 8 alone marks no room.
  // The XOFF flop is on clk_xoff, the same clk_fe behind a gate of its own
  // with the same enable as clk_fe's gate.
  assign fill = write_pointer - release_pointer_fe;

  always_ff @(posedge clk_xoff or negedge rst_bridge_fe_n) begin
    if (!rst_bridge_fe_n) begin
      xoff <= 1'b1;
    end else begin
      xoff <= !port_enable
              || (fill >= {1'b0, xoff_on})
              || (xoff && (fill >= {1'b0, xoff_off}));
    end
  end

  // ---------------------------------------------------------------------------
  // Counters and snapshots
  // ---------------------------------------------------------------------------

  // Fragment counters, accepted_total on the commit point's gate
  always_ff @(posedge clk_accepted or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      accepted_total <= 16'h0000;
    end else begin
      accepted_total <= accepted_total + 16'd1;
    end
  end

  assign discarded_enable = fragment_discard;

  lorca_clock_gate u_cg_discarded (
    .clk_in      (clk_fe),
    .enable      (discarded_enable),
    .test_enable (scan_en),
    .clk_out     (clk_discarded)
  );

  always_ff @(posedge clk_discarded or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      discarded_total <= 16'h0000;
    end else begin
      discarded_total <= discarded_total + 16'd1;
    end
  end

  // Snapshot copies
  assign snapshot_enable = snapshot_load_fe;

  lorca_clock_gate u_cg_snapshot (
    .clk_in      (clk_fe),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .clk_out     (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      accepted_count <= 16'h0000;
      discarded_count <= 16'h0000;
    end else begin
      accepted_count <= accepted_total;
      discarded_count <= discarded_total;
    end
  end

  // ---------------------------------------------------------------------------
  // Port buffer
  // ---------------------------------------------------------------------------

  lorca_sram_2p_256x16 u_sram (
    .wr_clk  (clk_fe),
    .wr_en   (store),
    .wr_addr (write_pointer[7:0]),
    .wr_data (store_data),
    .rd_clk  (clk_core),
    .rd_en   (buffer_read),
    .rd_addr (buffer_address[7:0]),
    .rd_data (buffer_data)
  );

  // ---------------------------------------------------------------------------
  // Published commit point
  // ---------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_publish_sync
    lorca_sync u_sync (
      .clk      (clk_core),
      .rst_n    (rst_bridge_core_n),
      .data_in  (publish_gray[bit_index]),
      .data_out (publish_gray_core[bit_index])
    );
  end

  assign published_next = gray_to_binary(publish_gray_core);

  // Only single forward steps are taken. The front-end side can enter reset
  // a few cycles before this side, and its cleared pointer must not look
  // like newly published words in that window. The step is tested in Gray
  // code, which keeps the Gray decode of the synchronizer output out of the
  // gate's enable.
  assign published_enable = publish_gray_core == binary_to_gray(published + 9'd1);

  lorca_clock_gate u_cg_published (
    .clk_in      (clk_core),
    .enable      (published_enable),
    .test_enable (scan_en),
    .clk_out     (clk_published)
  );

  always_ff @(posedge clk_published or negedge rst_bridge_core_n) begin
    if (!rst_bridge_core_n) begin
      published <= 9'd0;
    end else begin
      published <= published_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Header read-ahead
  // ---------------------------------------------------------------------------

  // Up to three headers are held in order, header_stored for the fragment
  // that frag_ready announces, then header_next and header_after.
  // ahead_pointer is the next header to read. The first rd_en of a fragment
  // is served from header_taken, which frees the read port in that cycle.
  // Otherwise the read-ahead waits for a cycle without a payload read.
  assign first_strobe   = rd_en && read_idle;
  assign payload_strobe = rd_en && !read_idle;

  // The distance stays within -63 to 256, so only 448 and up are negative
  assign ahead_distance = published - ahead_pointer;
  assign ahead_covered  = ahead_distance[8:6] != 3'b111;
  assign ahead_beyond   = ahead_covered && (ahead_distance != 9'd0);

  assign return_words   = {1'b0, buffer_data[5:0]} + 7'd1;
  assign return_pointer = ahead_pointer + {2'b00, return_words};

  // A read is issued only if its header finds a free place on return,
  // counting a first strobe of this cycle but none of later ones. rd_en
  // arrives late, so it only selects between terms of registered state.
  assign header_slot    = header_count - {1'b0, first_strobe};

  assign idle_request   = next_published
                          && (ahead_state == AHEAD_IDLE)
                          && (rd_en ? read_idle : (header_count != 2'd3));

  // The next header is read in the cycle that the previous one returns, at
  // an address taken from the read data flop. Through a register the loop
  // would take three cycles, and one-word fragments need a header every
  // two cycles.
  assign chain_request  = ahead_return[1]
                          && (ahead_distance_last > {2'b00, return_words})
                          && (rd_en ? (read_idle && (header_count != 2'd3)) : !header_count[1]);

  assign ahead_request  = idle_request || chain_request;
  assign buffer_read    = payload_strobe || ahead_request;
  assign buffer_address = chain_request ? return_pointer
                        : idle_request  ? ahead_pointer
                        : read_pointer;

  // At the return, ahead_distance_last still holds the distance to the
  // header just read, one cycle old, which is safe because published only
  // grows
  always_ff @(posedge clk_core or negedge rst_bridge_core_n) begin
    if (!rst_bridge_core_n) begin
      ahead_state <= AHEAD_IDLE;
      ahead_distance_last <= 9'd0;
      next_published <= 1'b0;
      ahead_return <= 2'b00;
    end else begin
      ahead_distance_last <= ahead_distance;
      next_published <= ahead_beyond;
      ahead_return <= {ahead_return[0], ahead_request};

      case (ahead_state)
        AHEAD_IDLE: begin
          if (idle_request) begin
            ahead_state <= AHEAD_PENDING;
          end
        end

        AHEAD_PENDING: begin
          if (ahead_return[1]) begin
            next_published <= ahead_distance_last > {2'b00, return_words};
            if (chain_request) begin
              ahead_state <= AHEAD_PENDING;
            end else if (ahead_distance_last >= {2'b00, return_words}) begin
              ahead_state <= AHEAD_IDLE;
            end else begin
              ahead_state <= AHEAD_LOADED;
            end
          end
        end

        default: begin
          if (ahead_covered) begin
            ahead_state <= AHEAD_IDLE;
          end
        end
      endcase
    end
  end

  // Next header address
  assign ahead_enable = (ahead_state == AHEAD_PENDING) && ahead_return[1];

  lorca_clock_gate u_cg_ahead (
    .clk_in      (clk_core),
    .enable      (ahead_enable),
    .test_enable (scan_en),
    .clk_out     (clk_ahead)
  );

  always_ff @(posedge clk_ahead or negedge rst_bridge_core_n) begin
    if (!rst_bridge_core_n) begin
      ahead_pointer <= 9'd0;
    end else begin
      ahead_pointer <= return_pointer;
    end
  end

  // ---------------------------------------------------------------------------
  // Header queue
  // ---------------------------------------------------------------------------

  // A first strobe takes the head and a returning read joins behind the
  // headers that stay. The return position comes from registers alone and
  // first_strobe only picks the shifted or the unshifted value.
  assign return_into = {3{ahead_return[1]}} & {header_count == 2'd2, header_count == 2'd1, header_count == 2'd0};

  always_ff @(posedge clk_core or negedge rst_bridge_core_n) begin
    if (!rst_bridge_core_n) begin
      header_count <= 2'd0;
      next_announced <= 1'b0;
    end else begin
      header_count <= header_slot + {1'b0, ahead_return[1]};
      next_announced <= first_strobe && frag_next_ready;
    end
  end

  // Head of the queue and its length
  assign header_stored_enable = first_strobe || return_into[0];

  lorca_clock_gate u_cg_header_stored (
    .clk_in      (clk_core),
    .enable      (header_stored_enable),
    .test_enable (scan_en),
    .clk_out     (clk_header_stored)
  );

  always_ff @(posedge clk_header_stored or negedge rst_bridge_core_n) begin
    if (!rst_bridge_core_n) begin
      header_stored <= 16'h0000;
      frag_words <= 7'd0;
    end else if (first_strobe) begin
      header_stored <= return_into[1] ? buffer_data : header_next;
      frag_words <= return_into[1] ? return_words : {1'b0, header_next[5:0]} + 7'd1;
    end else begin
      header_stored <= buffer_data;
      frag_words <= return_words;
    end
  end

  // Second place
  assign header_next_enable = first_strobe || return_into[1];

  lorca_clock_gate u_cg_header_next (
    .clk_in      (clk_core),
    .enable      (header_next_enable),
    .test_enable (scan_en),
    .clk_out     (clk_header_next)
  );

  always_ff @(posedge clk_header_next or negedge rst_bridge_core_n) begin
    if (!rst_bridge_core_n) begin
      header_next <= 16'h0000;
    end else if (first_strobe) begin
      header_next <= return_into[2] ? buffer_data : header_after;
    end else begin
      header_next <= buffer_data;
    end
  end

  // Third place
  assign header_after_enable = return_into[2];

  lorca_clock_gate u_cg_header_after (
    .clk_in      (clk_core),
    .enable      (header_after_enable),
    .test_enable (scan_en),
    .clk_out     (clk_header_after)
  );

  always_ff @(posedge clk_header_after or negedge rst_bridge_core_n) begin
    if (!rst_bridge_core_n) begin
      header_after <= 16'h0000;
    end else begin
      header_after <= buffer_data;
    end
  end

  // header_taken copies the head while no fragment is being read, so that
  // it adds no load to first_strobe. read_idle is high in most cycles, so
  // the gate opens only when the copy would change.
  assign header_taken_enable = read_idle && (header_taken != header_stored);

  lorca_clock_gate u_cg_header_taken (
    .clk_in      (clk_core),
    .enable      (header_taken_enable),
    .test_enable (scan_en),
    .clk_out     (clk_header_taken)
  );

  always_ff @(posedge clk_header_taken or negedge rst_bridge_core_n) begin
    if (!rst_bridge_core_n) begin
      header_taken <= 16'h0000;
    end else begin
      header_taken <= header_stored;
    end
  end

  // Only the last header read can still wait for publication. In the cycle
  // after a first strobe frag_ready repeats the frag_next_ready of that
  // strobe, because header_stored has just moved up.
  assign head_complete   = header_count[1] || (ahead_state != AHEAD_LOADED);
  assign next_complete   = (header_count == 2'd3) || (ahead_state != AHEAD_LOADED);
  assign frag_ready      = (header_count != 2'd0) && head_complete && (!header_return[0] || next_announced);
  assign frag_next_ready = frag_ready && header_count[1] && next_complete;

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  // Read pointer and remaining length
  assign read_enable = rd_en;

  lorca_clock_gate u_cg_read (
    .clk_in      (clk_core),
    .enable      (read_enable),
    .test_enable (scan_en),
    .clk_out     (clk_read)
  );

  // A stored header has a length of at least 1
  always_ff @(posedge clk_read or negedge rst_bridge_core_n) begin
    if (!rst_bridge_core_n) begin
      read_pointer <= 9'd0;
      read_remaining <= 6'd0;
    end else begin
      read_pointer <= read_pointer + 9'd1;
      read_remaining <= read_idle ? header_stored[5:0] : read_remaining - 6'd1;
    end
  end

  // Written in every cycle, so the gate opens only when the copy would change
  assign release_gray_enable = release_gray != binary_to_gray(read_pointer);

  lorca_clock_gate u_cg_release_gray (
    .clk_in      (clk_core),
    .enable      (release_gray_enable),
    .test_enable (scan_en),
    .clk_out     (clk_release_gray)
  );

  always_ff @(posedge clk_release_gray or negedge rst_bridge_core_n) begin
    if (!rst_bridge_core_n) begin
      release_gray <= 9'd0;
    end else begin
      release_gray <= binary_to_gray(read_pointer);
    end
  end

  always_ff @(posedge clk_core or negedge rst_bridge_core_n) begin
    if (!rst_bridge_core_n) begin
      read_idle <= 1'b1;
      header_return <= 2'b00;
      valid_return <= 2'b00;
    end else begin
      // read_idle stays on the ungated clock, so that a two-state simulation
      // that starts in reset without a reset edge still sees it set
      if (first_strobe) begin
        read_idle <= 1'b0;
      end else if (payload_strobe) begin
        read_idle <= read_remaining == 6'd1;
      end

      header_return <= {header_return[0], first_strobe};
      valid_return <= {valid_return[0], rd_en};
    end
  end

  assign rd_valid = valid_return[1];
  assign rd_data  = header_return[1] ? header_taken : buffer_data;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  assign publish_gray_change = binary_to_gray(publish_pointer) ^ publish_gray;

  publish_behind_write : assert property (
    @(posedge clk_fe) disable iff (!rst_bridge_fe_n)
    ((write_pointer - publish_pointer) <= 9'd256) && ((commit_pointer - publish_pointer) <= 9'd256)
  );

  publish_single_step : assert property (
    @(posedge clk_fe) disable iff (!rst_bridge_fe_n)
    (publish_gray_change & (publish_gray_change - 9'd1)) == 9'd0
  );

  read_only_published : assert property (
    @(posedge clk_core) disable iff (!rst_bridge_core_n)
    !buffer_read || (((published - buffer_address) != 9'd0) && ((published - buffer_address) <= 9'd256))
  );

  header_queue_room : assert property (
    @(posedge clk_core) disable iff (!rst_bridge_core_n)
    !ahead_return[1] || (header_slot != 2'd3)
  );

  first_read_announced : assert property (
    @(posedge clk_core) disable iff (!rst_bridge_core_n)
    !first_strobe || frag_ready
  );

endmodule
