// March C- memory BIST controller

module psu_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        run_sync,
  output logic        bist_active,
  output logic [2:0]  bist_group,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic [1:0]  bist_data,
  output logic        bist_check,
  output logic        bist_clear,
  input  logic [23:0] bist_fail,
  output logic        done
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    FINISH
  } state_t;

  // Detect a rising run bit
  // The reference flop is set by reset, so a run bit that is still 1 when reset ends
  // starts nothing.
  logic run_reference;
  logic start;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_reference <= 1'b1;
    end else begin
      run_reference <= run_sync;
    end
  end

  assign start = run_sync & ~run_reference;

  // Decode the current March operation
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  state_t     state;
  logic [2:0] element;
  logic       phase;
  logic [7:0] count;
  logic       background;
  logic [2:0] drain_count;

  logic       two_operations;
  logic       element_read_one;
  logic       operation_read;
  logic       operation_invert;
  logic       count_down;
  logic       address_step;
  logic       element_end;
  logic       background_end;
  logic       group_end;

  assign two_operations   = (element != 3'd0) && (element != 3'd5);
  assign element_read_one = (element == 3'd2) || (element == 3'd4);
  assign operation_read   = (two_operations && !phase) || (element == 3'd5);
  assign operation_invert = two_operations && (phase ? !element_read_one : element_read_one);
  assign count_down       = (element == 3'd3) || (element == 3'd4);
  assign address_step     = !two_operations || phase;
  assign element_end      = address_step && (count == 8'd255);
  assign background_end   = element_end && (element == 3'd5);
  assign group_end        = background_end && background;

  // Sequence the run
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      bist_active <= 1'b0;
      bist_group  <= 3'b000;
      bist_clear  <= 1'b0;
      done        <= 1'b0;
    end else if (start) begin
      state       <= MARCH;
      bist_active <= 1'b1;
      bist_group  <= 3'b001;
      bist_clear  <= 1'b1;
      done        <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        MARCH: begin
          if (group_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == 3'd4) begin
            if (bist_group[2]) begin
              state       <= FINISH;
              bist_active <= 1'b0;
              bist_group  <= 3'b000;
            end else begin
              state      <= MARCH;
              bist_group <= {bist_group[1:0], 1'b0};
            end
          end
        end
        FINISH: begin
          state <= IDLE;
          done  <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Step the March counters
  always_ff @(posedge clk) begin
    if (rst || start || state != MARCH) begin
      element    <= 3'd0;
      phase      <= 1'b0;
      count      <= 8'd0;
      background <= 1'b0;
    end else begin
      phase <= two_operations && !phase;
      if (address_step) begin
        count <= count + 8'd1;
      end
      if (element_end) begin
        element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
      end
      if (background_end) begin
        background <= !background;
      end
    end
  end

  // Wait for the last compares of a group
  // The last read of a group is compared four cycles after its counters and sets its fail flag
  // a cycle later. The group select must hold for the compare, and done must wait for the flag.
  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      drain_count <= drain_count + 3'd1;
    end else begin
      drain_count <= 3'd0;
    end
  end

  // Register the request
  always_ff @(posedge clk) begin
    if (rst || start || state != MARCH) begin
      bist_ce <= 1'b0;
    end else begin
      bist_ce <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    bist_we   <= !operation_read;
    bist_addr <= count_down ? ~count : count;
    bist_data <= {background, operation_invert};
  end

  // Align the compare with the wrapper read data
  // A read request in cycle t has its word at the comparator in cycle t+3.
  logic check_stage1;
  logic check_stage2;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      check_stage1 <= 1'b0;
      check_stage2 <= 1'b0;
      bist_check   <= 1'b0;
    end else begin
      check_stage1 <= bist_ce & ~bist_we;
      check_stage2 <= check_stage1;
      bist_check   <= check_stage2;
    end
  end

`ifndef SYNTHESIS
  // Check that the start cleared every fail flag
  flags_cleared: assert property (@(posedge clk) disable iff (rst) bist_clear |=> bist_fail == 24'd0);
`endif

endmodule
