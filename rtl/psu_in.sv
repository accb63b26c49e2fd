// Channel input stage

module psu_in (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] ch_tdata,
  input  logic [7:0]   ch_tuser,
  input  logic         ch_tlast,
  input  logic         ch_accept,
  output logic         in_tready,
  output logic         wr_en,
  output logic         wr_page,
  output logic [1:0]   wr_pair,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data,
  input  logic [1:0]   page_free,
  output logic [1:0]   page_take,
  output logic [1:0]   page_abort,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic         desc_page,
  output logic [4:0]   desc_ue,
  output logic [31:0]  desc_noise,
  output logic         desc_identity,
  output logic         desc_error
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [9:0] LAST_BEAT = 10'd1023;
  localparam logic [31:0] RESET_NOISE = 32'h0001_0000;

  // Packet state at the port
  logic       in_packet;
  logic       packet_kind;
  logic [4:0] packet_ue;
  logic       packet_page;
  logic       packet_drop;
  logic [9:0] beat_count;

  // Decode the beat at the port
  logic       first_beat;
  logic       beat_kind;
  logic [4:0] beat_ue;
  logic [9:0] beat_index;
  logic       beat_dropped;
  logic       beat_last_index;
  logic       sounding_beat;
  logic       config_beat;
  logic       sounding_complete;
  logic       sounding_malformed;
  logic       take;

  assign first_beat      = ~in_packet;
  assign beat_kind       = first_beat ? ch_tuser[0] : packet_kind;
  assign beat_ue         = first_beat ? ch_tuser[5:1] : packet_ue;
  assign beat_index      = first_beat ? 10'd0 : beat_count;
  assign beat_dropped    = ~first_beat & packet_drop;
  assign beat_last_index = ~first_beat & (beat_count == LAST_BEAT);

  // Bits 7:6 of the user field carry nothing
  logic [1:0] unused_user;

  assign unused_user = ch_tuser[7:6];

  assign sounding_beat      = ch_accept & ~beat_kind & ~beat_dropped;
  assign config_beat        = ch_accept & first_beat & beat_kind;
  assign sounding_complete  = sounding_beat & ch_tlast & beat_last_index;
  assign sounding_malformed = sounding_beat & (ch_tlast ^ beat_last_index);
  assign take               = sounding_beat & first_beat;

  // Choose a page
  // A take that the buffer has not applied yet still shows its page as free, so mask it.
  logic [1:0] page_available;
  logic       take_page;
  logic [1:0] take_select;
  logic       beat_page;

  assign page_available = page_free & ~page_take;
  assign take_page      = ~page_available[0];
  assign take_select    = take ? (take_page ? 2'b10 : 2'b01) : 2'b00;
  assign beat_page      = first_beat ? take_page : packet_page;

  // Track the packet
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet   <= 1'b0;
      packet_drop <= 1'b0;
      beat_count  <= '0;
    end else if (ch_accept) begin
      in_packet   <= ~ch_tlast;
      packet_drop <= ~ch_tlast & (beat_kind | beat_dropped | beat_last_index);
      beat_count  <= beat_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ch_accept && first_beat) begin
      packet_kind <= ch_tuser[0];
      packet_ue   <= ch_tuser[5:1];
      packet_page <= take_page;
    end
  end

  // Register the beat
  logic       config_valid;
  logic       end_complete;
  logic       end_malformed;
  logic [4:0] stage_ue;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en         <= 1'b0;
      config_valid  <= 1'b0;
      end_complete  <= 1'b0;
      end_malformed <= 1'b0;
      page_take     <= '0;
      page_abort    <= '0;
    end else begin
      wr_en         <= sounding_beat;
      config_valid  <= config_beat;
      end_complete  <= sounding_complete;
      end_malformed <= sounding_malformed;
      page_take     <= take_select;
      page_abort    <= sounding_malformed ? (beat_page ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (ch_accept) begin
      wr_data  <= ch_tdata;
      wr_page  <= beat_page;
      wr_pair  <= beat_index[1:0];
      wr_addr  <= {beat_index[4:2], beat_index[9:5]};
      stage_ue <= beat_ue;
    end
  end

  // Configuration table
  logic [31:0] noise_table [32];
  logic [31:0] valid_flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int ue = 0; ue < 32; ue++) begin
        noise_table[ue] <= RESET_NOISE;
      end
    end else if (config_valid) begin
      noise_table[stage_ue] <= wr_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_flags <= '0;
    end else if (config_valid && wr_data[32]) begin
      valid_flags[stage_ue] <= 1'b0;
    end else if (end_complete) begin
      valid_flags[stage_ue] <= 1'b1;
    end
  end

  // Take the snapshot
  // A noise variance of 0 is passed on as 1, which is how every later stage reads it.
  logic [31:0] snapshot_noise;
  logic        push;
  logic [39:0] push_entry;

  assign snapshot_noise = (noise_table[stage_ue] == '0) ? 32'd1 : noise_table[stage_ue];
  assign push           = end_complete | end_malformed;
  assign push_entry     = end_malformed ? {wr_page, stage_ue, 32'd0, 1'b0, 1'b1}
                                        : {wr_page, stage_ue, snapshot_noise, ~valid_flags[stage_ue], 1'b0};

  // Sounding queue
  logic [39:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        pop;

  assign pop = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_tail  <= queue_tail + {1'b0, push};
      queue_head  <= queue_head + {1'b0, pop};
      queue_count <= queue_count + {2'b0, push} - {2'b0, pop};
    end
  end

  assign desc_valid = (queue_count != '0);
  assign {desc_page, desc_ue, desc_noise, desc_identity, desc_error} = queue[queue_head];

  // Reserve queue entries at the port
  // A sounding holds its entry from its first beat, so the count is complete at every packet
  // start even while the last beats are still in the stage registers.
  logic [2:0] waiting;
  logic [2:0] waiting_next;

  assign waiting_next = waiting + {2'b0, take} - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      waiting <= waiting_next;
    end
  end

  // Register the ready
  // The port cannot see the packet kind in time, so every packet start waits for a free page.
  logic       in_packet_next;
  logic [1:0] page_available_next;

  assign in_packet_next      = ch_accept ? ~ch_tlast : in_packet;
  assign page_available_next = page_available & ~take_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_tready <= 1'b0;
    end else begin
      in_tready <= in_packet_next | ((waiting_next < QUEUE_DEPTH[2:0]) & (|page_available_next));
    end
  end

endmodule
