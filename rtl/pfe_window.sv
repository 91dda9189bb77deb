module pfe_window (
  input  logic        clk,
  input  logic        rst,

  input  logic        flush_all,

  input  logic        base_event,
  input  logic        head_event,
  input  logic        flush_event,
  input  logic [15:0] event_column,

  input  logic        mark_valid,
  input  logic [3:0]  mark_slot,
  input  logic [3:0]  mark_group,
  input  logic [15:0] pending_slots,

  input  logic        point_idle,
  input  logic        binning_idle,
  input  logic        gather_idle,

  output logic        window_valid,
  output logic        window_flush,
  output logic [15:0] window_tail,

  output logic [7:0]  clear_banks,
  output logic [7:0]  clear_address,
  input  logic [7:0]  clear_grant,

  output logic        gather_start,
  output logic [3:0]  gather_slot,
  output logic [14:0] gather_pair,
  output logic [15:0] gather_groups,
  output logic        gather_left_missing,
  input  logic        gather_done,

  output logic        init_done,
  output logic        front_idle
);

  typedef enum logic [1:0] {
    INIT,
    IDLE,
    GATHER,
    CLEAR
  } state_t;

  function automatic logic [3:0] first_set(input logic [15:0] groups);
    first_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (groups[i]) begin
        first_set = 4'(i);
      end
    end
  endfunction

  state_t      state;
  logic [15:0] window_head;
  logic [15:0] head_distance;
  logic        tail_gathered;
  logic        next_gathered;
  logic        gather_target;
  logic [15:0] dirty [16];
  logic [15:0] clear_remaining;

  logic        events;
  logic        ready;
  logic        steady;
  logic        moved;
  logic        tail_pending;
  logic        next_pending;
  logic        after_pending;
  logic [3:0]  tail_slot;
  logic [3:0]  next_slot;
  logic [15:0] tail_groups;
  logic [15:0] next_groups;
  logic        tail_occupied;
  logic        next_occupied;
  logic        any_dirty;
  logic        closed_tail;
  logic        closed_next;
  logic        closed_after;
  logic        start_flush;
  logic        finish;
  logic        act;
  logic        jump;
  logic        retire_empty;
  logic        gather_tail;
  logic        skip_next;
  logic        gather_next;
  logic        clear_tail;
  logic        advance;
  logic [7:0]  clear_pending;
  logic [3:0]  clear_next_group;
  logic [3:0]  tail_first_group;

  // pair state
  // occupancy is read from registers one cycle old, so no action is taken in the cycle after the tail moves
  // a pair with a point still in the binning pipeline is neither gathered nor taken for empty
  assign events = base_event | head_event | flush_event;
  assign ready = (state == IDLE) & ~moved;
  assign steady = ~events;

  assign tail_slot = window_tail[4:1];
  assign next_slot = tail_slot + 4'd1;
  assign tail_occupied = tail_groups != 16'd0;
  assign next_occupied = next_groups != 16'd0;
  assign tail_pending = pending_slots[tail_slot];
  assign next_pending = pending_slots[next_slot];
  assign after_pending = pending_slots[next_slot + 4'd1];

  always_ff @(posedge clk) begin
    tail_groups <= dirty[tail_slot];
    next_groups <= dirty[next_slot];
    any_dirty <= 1'b0;
    for (int s = 0; s < 16; s++) begin
      if (dirty[s] != 16'd0) begin
        any_dirty <= 1'b1;
      end
    end
  end

  // pair k from the tail is closed once the head is 2k+3 or more columns past the tail
  assign closed_tail = window_flush | (head_distance >= 16'd3);
  assign closed_next = window_flush | (head_distance >= 16'd5);
  assign closed_after = window_flush | (head_distance >= 16'd7);

  // actions, one at a time
  assign start_flush = (state == IDLE) & ~events & flush_all & window_valid & ~window_flush & point_idle;
  assign finish = ready & steady & window_flush & ~any_dirty & (pending_slots == 16'd0);
  assign act = ready & window_valid & ~finish;

  assign jump = act & steady & ~any_dirty & (pending_slots == 16'd0) & closed_tail;
  assign retire_empty = act & steady & any_dirty & ~tail_occupied & ~tail_pending & closed_tail;
  assign gather_tail = act & tail_occupied & ~tail_gathered & closed_tail & closed_next & ~tail_pending & ~next_pending;
  assign skip_next = act & tail_occupied & tail_gathered & ~next_gathered & ~next_occupied & ~next_pending & closed_next;
  assign gather_next = act & tail_occupied & tail_gathered & ~next_gathered & next_occupied & closed_next & closed_after & ~next_pending & ~after_pending;
  assign clear_tail = act & tail_occupied & tail_gathered & next_gathered;

  assign clear_pending = clear_banks & ~clear_grant;
  assign clear_next_group = first_set(clear_remaining);
  assign tail_first_group = first_set(tail_groups);

  // the tail holds still while an event is applied, so that the head distance is taken against it
  assign advance = retire_empty | ((state == CLEAR) & ~events & (clear_pending == 8'd0) & (clear_remaining == 16'd0));

  // window registers
  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      window_flush <= 1'b0;
      moved <= 1'b0;
      tail_gathered <= 1'b0;
      next_gathered <= 1'b0;
    end else begin
      moved <= base_event | jump | advance;

      if (base_event) begin
        window_valid <= 1'b1;
        tail_gathered <= 1'b0;
        next_gathered <= 1'b0;
      end

      if (flush_event | start_flush) begin
        window_flush <= 1'b1;
      end

      if (finish) begin
        window_valid <= 1'b0;
        window_flush <= 1'b0;
      end

      if (jump) begin
        tail_gathered <= 1'b0;
        next_gathered <= 1'b0;
      end

      if (advance) begin
        tail_gathered <= next_gathered;
        next_gathered <= 1'b0;
      end

      if (skip_next) begin
        next_gathered <= 1'b1;
      end

      if (state == GATHER && gather_done) begin
        if (gather_target) begin
          next_gathered <= 1'b1;
        end else begin
          tail_gathered <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (base_event) begin
      window_tail <= {event_column[15:1], 1'b0};
      window_head <= event_column;
      head_distance <= {15'd0, event_column[0]};
    end else if (head_event) begin
      window_head <= event_column;
      head_distance <= event_column - window_tail;
    end else if (jump) begin
      window_tail <= window_head - (window_head[0] ? 16'd1 : 16'd2);
      head_distance <= window_head[0] ? 16'd1 : 16'd2;
    end else if (advance) begin
      window_tail <= window_tail + 16'd2;
      head_distance <= head_distance - 16'd2;
    end
  end

  // pixels held per pair and ring group
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 16; s++) begin
        dirty[s] <= 16'd0;
      end
    end else begin
      if (advance) begin
        dirty[tail_slot] <= 16'd0;
      end
      if (mark_valid) begin
        dirty[mark_slot][mark_group] <= 1'b1;
      end
    end
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INIT;
      clear_banks <= 8'hff;
      clear_address <= 8'd0;
      clear_remaining <= 16'd0;
      init_done <= 1'b0;
      gather_start <= 1'b0;
      gather_target <= 1'b0;
    end else begin
      gather_start <= 1'b0;

      case (state)
        INIT: begin
          clear_banks <= clear_pending;
          if (clear_pending == 8'd0) begin
            clear_banks <= 8'hff;
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'hff) begin
              clear_banks <= 8'd0;
              init_done <= 1'b1;
              state <= IDLE;
            end
          end
        end

        // the clear of the tail pair is prepared in every idle cycle
        IDLE: begin
          clear_address <= {tail_first_group, tail_slot};
          clear_remaining <= tail_groups & ~(16'd1 << tail_first_group);
          gather_target <= tail_gathered;
          if (gather_tail | gather_next) begin
            gather_start <= 1'b1;
            state <= GATHER;
          end else if (clear_tail) begin
            clear_banks <= 8'hff;
            state <= CLEAR;
          end
        end

        GATHER: begin
          if (gather_done) begin
            state <= IDLE;
          end
        end

        CLEAR: begin
          clear_banks <= clear_pending;
          if (clear_pending == 8'd0) begin
            if (clear_remaining != 16'd0) begin
              clear_banks <= 8'hff;
              clear_address <= {clear_next_group, clear_address[3:0]};
              clear_remaining <= clear_remaining & ~(16'd1 << clear_next_group);
            end else if (advance) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // a gathered tail pair means the next pair is the one to gather, so the request is prepared in every idle cycle
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      gather_slot <= tail_gathered ? next_slot : tail_slot;
      gather_pair <= tail_gathered ? window_tail[15:1] + 15'd1 : window_tail[15:1];
      gather_groups <= tail_gathered ? next_groups : tail_groups;
      gather_left_missing <= ~tail_gathered;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      front_idle <= 1'b0;
    end else begin
      front_idle <= init_done & (state == IDLE) & ~window_valid & ~window_flush & ~events & ~gather_start & point_idle & binning_idle & gather_idle;
    end
  end

endmodule
