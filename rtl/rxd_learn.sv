// ----------------------------------------------------------------------------
// rxd_learn.sv   Learn record queue with reservation and release
// ----------------------------------------------------------------------------

module rxd_learn (
  input  logic         clk_div2,
  input  logic         rst_div2,
  input  logic         flush,
  input  logic         scan_en,

  // Reservation at the hit stage
  input  logic         reserve,
  input  logic [2:0]   reserve_way,
  input  logic [7:0]   reserve_set,
  input  logic [11:0]  reserve_tenant,
  input  logic [63:0]  reserve_fold,
  output logic         space,
  output logic [3:0]   tail,

  // Outcome at commit
  input  logic         release_record,
  input  logic         discard_record,
  input  logic [3:0]   record_index,

  // Pop by a register read
  input  logic         pop_start,
  input  logic         pop_confirm,
  output logic         pop_done,
  output logic         pop_valid,
  output logic [2:0]   pop_way,
  output logic [7:0]   pop_set,
  output logic [11:0]  pop_tenant,
  output logic [63:0]  pop_fold,

  output logic         waiting
);

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] RESERVED  = 2'd1;
  localparam logic [1:0] RELEASED  = 2'd2;
  localparam logic [1:0] DISCARDED = 2'd3;

  logic [1:0]  state_q [16];
  logic [4:0]  head_q;
  logic [4:0]  tail_q;
  logic        pop_pending_q;
  logic        confirm_seen_q;

  logic [3:0]  head;
  logic        empty;
  logic [1:0]  head_state;
  logic        skip;
  logic        peek;
  logic        take;
  logic        answer;

  assign head       = head_q[3:0];
  assign empty      = head_q == tail_q;
  assign head_state = state_q[head];
  assign space      = (tail_q - head_q) != 5'd16;
  assign tail       = tail_q[3:0];

  // A discarded head is dropped on its own, and a pop waits for that. A pop
  // returns the released head and leaves it in place; the head is freed when
  // clk_div4 reports, by a move of pop_confirm, that the requester took it.
  assign skip   = !empty && (head_state == DISCARDED);
  assign peek   = pop_pending_q && !empty && (head_state == RELEASED);
  assign take   = (pop_confirm != confirm_seen_q) && !empty && (head_state == RELEASED);
  assign answer = pop_pending_q && !skip;

  // Follows pop_confirm through rst_div2, so that the queue it empties is
  // not popped afterwards.
  always_ff @(posedge clk_div2) begin
    confirm_seen_q <= pop_confirm;
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      head_q        <= 5'd0;
      tail_q        <= 5'd0;
      pop_pending_q <= 1'b0;
      for (int i = 0; i < 16; i++) begin
        state_q[i] <= FREE;
      end
    end else begin
      if (reserve && !flush) begin
        tail_q <= tail_q + 5'd1;
      end
      if (skip || take) begin
        head_q <= head_q + 5'd1;
      end
      if (pop_start) begin
        pop_pending_q <= 1'b1;
      end else if (answer) begin
        pop_pending_q <= 1'b0;
      end

      for (int i = 0; i < 16; i++) begin
        if (flush) begin
          if (state_q[i] == RESERVED) begin
            state_q[i] <= DISCARDED;
          end
        end else if (reserve && tail == 4'(i)) begin
          state_q[i] <= RESERVED;
        end else if (release_record && record_index == 4'(i)) begin
          state_q[i] <= RELEASED;
        end else if (discard_record && record_index == 4'(i)) begin
          state_q[i] <= DISCARDED;
        end else if ((skip || take) && head == 4'(i)) begin
          state_q[i] <= FREE;
        end
      end
    end
  end

  // ==========================================================================
  // Records, behind a clock gate per entry
  // ==========================================================================

  logic [86:0] record_q [16];
  logic [15:0] record_clk;

  for (genvar i = 0; i < 16; i++) begin : g_record
    logic load;

    assign load = reserve && !flush && (tail == 4'(i));

    rxd_clock_gate u_gate (
      .clk     (clk_div2),
      .en      (load),
      .test_en (scan_en),
      .gclk    (record_clk[i])
    );

    logic [86:0] word_q;

    always_ff @(posedge record_clk[i]) begin
      word_q <= {reserve_way, reserve_set, reserve_tenant, reserve_fold};
    end

    assign record_q[i] = word_q;
  end

  // ==========================================================================
  // Pop answer
  // ==========================================================================

  logic [86:0] head_record;

  assign head_record = record_q[head];

  always_ff @(posedge clk_div2) begin
    if (answer) begin
      pop_valid  <= peek;
      pop_way    <= peek ? head_record[86:84] : 3'd0;
      pop_set    <= peek ? head_record[83:76] : 8'd0;
      pop_tenant <= peek ? head_record[75:64] : 12'd0;
      pop_fold   <= peek ? head_record[63:0] : 64'd0;
    end
    if (rst_div2) begin
      pop_done <= 1'b0;
      waiting  <= 1'b0;
    end else begin
      pop_done <= answer;
      waiting  <= !empty && (head_state == RELEASED) && !take;
    end
  end

endmodule
