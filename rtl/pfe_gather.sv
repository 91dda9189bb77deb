module pfe_gather (
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   range_shift,
  input  logic [3:0]   intensity_shift,

  input  logic         gather_start,
  input  logic [3:0]   gather_slot,
  input  logic [14:0]  gather_pair,
  input  logic [15:0]  gather_groups,
  input  logic         gather_left_missing,
  output logic         gather_done,
  output logic         gather_idle,

  output logic [7:0]   gather_banks,
  output logic [63:0]  gather_address,
  input  logic         gather_grant,
  input  logic [399:0] bank_data,

  output logic         feat_valid,
  input  logic         feat_ready,
  output logic [191:0] feat_inputs,
  output logic [6:0]   feat_ring,
  output logic [15:0]  feat_column,
  output logic [15:0]  feat_range
);

  localparam int DEPTH = 4;
  localparam int ENTRY_WIDTH = 8 + 64 + 64 + 7 + 16 + 16;

  typedef struct packed {
    logic        valid;
    logic [7:0]  intensity;
    logic [15:0] range;
  } pixel_t;

  typedef struct packed {
    pixel_t high;
    pixel_t low;
  } word_t;

  typedef struct packed {
    logic [7:0]      present;
    logic [7:0][7:0] intensity_offset;
    logic [7:0][7:0] range_offset;
    logic [6:0]      ring;
    logic [15:0]     column;
    logic [15:0]     range;
  } entry_t;

  function automatic logic [3:0] first_set(input logic [15:0] groups);
    first_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (groups[i]) begin
        first_set = 4'(i);
      end
    end
  endfunction

  // shift right with round to nearest even, then saturate to eight bits
  function automatic logic [7:0] round_offset(
    input logic [16:0] value,
    input logic [3:0]  shift,
    input logic [14:0] half_mask,
    input logic [13:0] low_mask,
    input logic [16:7] high_mask
  );
    logic [7:0]  quotient;
    logic        increment;
    logic        fits;
    quotient = 8'($signed(value) >>> shift);
    increment = ((value[14:0] & half_mask) != 15'd0) & (((value[13:0] & low_mask) != 14'd0) | quotient[0]);
    fits = ((value[16:7] ^ {10{value[16]}}) & high_mask) == 10'd0;
    if (~fits) begin
      round_offset = value[16] ? 8'h80 : 8'h7f;
    end else if (increment & (quotient[7:0] == 8'h7f)) begin
      round_offset = 8'h7f;
    end else begin
      round_offset = quotient[7:0] + {7'd0, increment};
    end
  endfunction

  // walk state
  logic        active;
  logic [3:0]  pair_slot;
  logic [14:0] pair_index;
  logic        pair_left_missing;
  logic [15:0] remaining;
  logic [3:0]  group;
  logic [2:0]  index;
  logic [1:0]  phase;
  logic        request_valid;
  logic [7:0]  request_banks;
  logic [2:0]  reserved;
  logic [2:0]  fifo_count;

  logic        granted;
  logic        ring_done;
  logic        pair_done;
  logic        credit;
  logic [3:0]  step_group;
  logic [2:0]  step_index;
  logic [1:0]  step_phase;
  logic [15:0] step_remaining;
  logic [7:0]  step_banks;
  logic [63:0] step_address;
  logic [3:0]  start_group;
  logic [7:0]  start_banks;
  logic [63:0] start_address;
  logic        reserve;
  logic [1:0]  release_probe;
  logic        push;

  // credit for the two points of a ring in the feature queue
  assign credit = ({1'b0, fifo_count} + {1'b0, reserved}) <= 4'(DEPTH - 2);

  assign granted = request_valid & gather_grant;
  assign ring_done = phase == 2'd2;
  assign pair_done = ring_done & (index == 3'd7) & (remaining == 16'd0);

  always_comb begin
    step_group = group;
    step_index = index;
    step_phase = phase + 2'd1;
    step_remaining = remaining;
    if (ring_done) begin
      step_phase = 2'd0;
      step_index = index + 3'd1;
      if (index == 3'd7) begin
        step_group = first_set(remaining);
        step_remaining = remaining & ~(16'd1 << step_group);
      end
    end
  end

  // three rings of one slot, one bank each
  function automatic logic [71:0] request_of(
    input logic [3:0] ring_group,
    input logic [2:0] ring_index,
    input logic [1:0] ring_phase,
    input logic [3:0] slot
  );
    logic [6:0]  ring;
    logic [3:0]  word_slot;
    logic [7:0]  banks;
    logic [63:0] address;
    ring = {ring_group, ring_index};
    case (ring_phase)
      2'd1: word_slot = slot - 4'd1;
      2'd2: word_slot = slot + 4'd1;
      default: word_slot = slot;
    endcase
    banks = 8'd1 << ring_index;
    if (ring != 7'd0) begin
      banks = banks | (8'd1 << (ring_index - 3'd1));
    end
    if (ring != 7'd127) begin
      banks = banks | (8'd1 << (ring_index + 3'd1));
    end
    for (int b = 0; b < 8; b++) begin
      address[8 * b +: 8] = {ring_group, word_slot};
    end
    if (ring_index == 3'd0) begin
      address[63:56] = {ring_group - 4'd1, word_slot};
    end
    if (ring_index == 3'd7) begin
      address[7:0] = {ring_group + 4'd1, word_slot};
    end
    request_of = {banks, address};
  endfunction

  assign {step_banks, step_address} = request_of(step_group, step_index, step_phase, pair_slot);
  assign start_group = first_set(gather_groups);
  assign {start_banks, start_address} = request_of(start_group, 3'd0, 2'd0, gather_slot);

  assign reserve = active & ((~request_valid & credit) | (granted & ring_done & ~pair_done & credit));

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      request_valid <= 1'b0;
      gather_done <= 1'b0;
    end else begin
      gather_done <= 1'b0;
      if (gather_start & ~active) begin
        active <= 1'b1;
        request_valid <= 1'b0;
      end else if (active) begin
        if (~request_valid) begin
          request_valid <= credit;
        end else if (granted) begin
          if (pair_done) begin
            active <= 1'b0;
            request_valid <= 1'b0;
            gather_done <= 1'b1;
          end else if (ring_done) begin
            request_valid <= credit;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather_start & ~active) begin
      pair_slot <= gather_slot;
      pair_index <= gather_pair;
      pair_left_missing <= gather_left_missing;
      group <= start_group;
      index <= 3'd0;
      phase <= 2'd0;
      remaining <= gather_groups & ~(16'd1 << start_group);
      request_banks <= start_banks;
      gather_address <= start_address;
    end else if (granted & ~pair_done) begin
      group <= step_group;
      index <= step_index;
      phase <= step_phase;
      remaining <= step_remaining;
      request_banks <= step_banks;
      gather_address <= step_address;
    end
  end

  assign gather_banks = request_banks & {8{request_valid}};

  // read data capture by ring position
  logic        capture_valid;
  logic [1:0]  capture_phase;
  logic [6:0]  capture_ring;
  logic [14:0] capture_pair;
  logic        capture_left_missing;
  word_t       above_word;
  word_t       center_word;
  word_t       below_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= granted;
    end
  end

  // Ring and pair fields load only when the stage ahead holds a read (granted, then capture_valid,
  // then compute with a present center), so that synthesis puts them behind clock gates that shut
  // while gather stands still. Each is read only under its own stage's valid flag.
  always_ff @(posedge clk) begin
    if (granted) begin
      capture_phase <= phase;
      capture_ring <= {group, index};
      capture_pair <= pair_index;
      capture_left_missing <= pair_left_missing;
    end
  end

  logic [2:0]  above_bank;
  logic [2:0]  below_bank;

  assign above_bank = capture_ring[2:0] - 3'd1;
  assign below_bank = capture_ring[2:0] + 3'd1;
  assign above_word = bank_data[50 * above_bank +: 50];
  assign center_word = bank_data[50 * capture_ring[2:0] +: 50];
  assign below_word = bank_data[50 * below_bank +: 50];

  // three rows by three columns around the center, shifted one column by the right read
  pixel_t [2:0][2:0] block;
  logic        block_valid;
  logic [1:0]  block_phase;
  logic [6:0]  block_ring;
  logic [14:0] block_pair;
  logic        block_left_missing;
  word_t [2:0] row_word;

  assign row_word[0] = above_word;
  assign row_word[1] = center_word;
  assign row_word[2] = below_word;

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      for (int row = 0; row < 3; row++) begin
        case (capture_phase)
          2'd1: begin
            block[row][0] <= row_word[row].high;
          end
          2'd2: begin
            block[row][0] <= block[row][1];
            block[row][1] <= block[row][2];
            block[row][2] <= row_word[row].low;
          end
          default: begin
            block[row][1] <= row_word[row].low;
            block[row][2] <= row_word[row].high;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      block_phase <= capture_phase;
      block_ring <= capture_ring;
      block_pair <= capture_pair;
      block_left_missing <= capture_left_missing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= capture_valid;
    end
  end

  // even point after the left read, odd point after the right read
  logic         odd;
  logic         compute;
  pixel_t       center;
  pixel_t [7:0] neighbor;
  logic [7:0]   exists;
  logic         has_above;
  logic         has_below;
  logic         has_left;

  assign odd = block_phase == 2'd2;
  assign compute = block_valid & (block_phase != 2'd0);
  assign has_above = block_ring != 7'd0;
  assign has_below = block_ring != 7'd127;
  assign has_left = odd | ~block_left_missing;

  assign center = block[1][1];
  assign neighbor[0] = block[0][0];
  assign neighbor[1] = block[0][1];
  assign neighbor[2] = block[0][2];
  assign neighbor[3] = block[1][0];
  assign neighbor[4] = block[1][2];
  assign neighbor[5] = block[2][0];
  assign neighbor[6] = block[2][1];
  assign neighbor[7] = block[2][2];

  // columns left of the window count as missing
  assign exists[0] = has_above & has_left;
  assign exists[1] = has_above;
  assign exists[2] = has_above;
  assign exists[3] = has_left;
  assign exists[4] = 1'b1;
  assign exists[5] = has_below & has_left;
  assign exists[6] = has_below;
  assign exists[7] = has_below;

  // reservations of centers that turn out empty are returned after the center read
  assign release_probe = block_valid & (block_phase == 2'd0) ? {1'b0, ~block[1][1].valid} + {1'b0, ~block[1][2].valid} : 2'd0;

  // differences
  logic              offset_valid;
  logic [7:0]        offset_present;
  logic [7:0][16:0]  range_difference;
  logic [7:0][8:0]   intensity_difference;
  logic [6:0]        offset_ring;
  logic [15:0]       offset_column;
  logic [15:0]       offset_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= compute & center.valid;
    end
  end

  // read only through push, which is offset_valid
  always_ff @(posedge clk) begin
    if (compute & center.valid) begin
      for (int n = 0; n < 8; n++) begin
        offset_present[n] <= neighbor[n].valid & exists[n];
        range_difference[n] <= {1'b0, neighbor[n].range} - {1'b0, center.range};
        intensity_difference[n] <= {1'b0, neighbor[n].intensity} - {1'b0, center.intensity};
      end
      offset_ring <= block_ring;
      offset_column <= {block_pair, odd};
      offset_range <= center.range;
    end
  end

  // local copies of the static shift amounts and their masks
  // each neighbor has its own copy of the amounts to keep the shifter select fanout low
  logic [7:0][3:0] range_amount;
  logic [7:0][3:0] intensity_amount;
  logic [14:0] range_half_mask;
  logic [13:0] range_low_mask;
  logic [16:7] range_high_mask;
  logic [14:0] intensity_half_mask;
  logic [13:0] intensity_low_mask;
  logic [16:7] intensity_high_mask;

  // The copies and masks load on reset and whenever the first copy differs from the amounts.
  // All of them load together from the same amounts, so once loaded in reset they differ from
  // their next values only when the first copy does, and the clock gate holds no stale copy.
  logic amount_load;

  assign amount_load = rst | (range_amount[0] != range_shift) | (intensity_amount[0] != intensity_shift);

  always_ff @(posedge clk) begin
    if (amount_load) begin
      for (int n = 0; n < 8; n++) begin
        range_amount[n] <= range_shift;
        intensity_amount[n] <= intensity_shift;
      end
      range_half_mask <= (range_shift == 4'd0) ? 15'd0 : 15'd1 << (range_shift - 4'd1);
      range_low_mask <= (range_shift <= 4'd1) ? 14'd0 : (14'd1 << (range_shift - 4'd1)) - 14'd1;
      range_high_mask <= 10'h3ff << range_shift;
      intensity_half_mask <= (intensity_shift == 4'd0) ? 15'd0 : 15'd1 << (intensity_shift - 4'd1);
      intensity_low_mask <= (intensity_shift <= 4'd1) ? 14'd0 : (14'd1 << (intensity_shift - 4'd1)) - 14'd1;
      intensity_high_mask <= 10'h3ff << intensity_shift;
    end
  end

  // offsets into the feature queue
  entry_t entry;

  always_comb begin
    entry.present = offset_present;
    for (int n = 0; n < 8; n++) begin
      entry.range_offset[n] = offset_present[n] ? round_offset(range_difference[n], range_amount[n], range_half_mask, range_low_mask, range_high_mask) : 8'd0;
      entry.intensity_offset[n] = offset_present[n] ? round_offset({{8{intensity_difference[n][8]}}, intensity_difference[n]}, intensity_amount[n], intensity_half_mask, intensity_low_mask, intensity_high_mask) : 8'd0;
    end
    entry.ring = offset_ring;
    entry.column = offset_column;
    entry.range = offset_range;
  end

  assign push = offset_valid;

  logic [ENTRY_WIDTH-1:0] head_data;
  entry_t                 head;

  pfe_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (DEPTH)
  ) u_feature_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data (entry),
    .pop_valid (feat_valid),
    .pop_ready (feat_ready),
    .pop_data  (head_data),
    .count     (fifo_count)
  );

  assign head = head_data;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      feat_inputs[24 * n +: 8] = head.range_offset[n];
      feat_inputs[24 * n + 8 +: 8] = head.intensity_offset[n];
      feat_inputs[24 * n + 16 +: 8] = {7'd0, head.present[n]};
    end
  end

  assign feat_ring = head.ring;
  assign feat_column = head.column;
  assign feat_range = head.range;

  // reservations held by rings in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + (reserve ? 3'd2 : 3'd0) - {1'b0, release_probe} - {2'b00, push};
    end
  end

  assign gather_idle = ~active & ~capture_valid & ~block_valid & ~offset_valid & (fifo_count == 3'd0);

endmodule
