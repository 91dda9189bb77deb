module pfe_binning (
  input  logic         clk,
  input  logic         rst,

  input  logic         point_valid,
  input  logic [2:0]   point_bank,
  input  logic [7:0]   point_address,
  input  logic         point_half,
  input  logic [15:0]  point_range,
  input  logic [7:0]   point_intensity,

  output logic         mark_valid,
  output logic [3:0]   mark_slot,
  output logic [3:0]   mark_group,
  output logic [15:0]  pending_slots,
  output logic [7:0]   blocked_banks,

  output logic         read_valid,
  output logic [2:0]   read_bank,
  output logic [7:0]   read_address,
  output logic         write_valid,
  output logic [2:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [49:0]  write_data,
  input  logic [399:0] bank_data,

  output logic         binning_idle
);

  typedef struct packed {
    logic [2:0]  bank;
    logic [7:0]  address;
    logic        half;
    logic [7:0]  intensity;
    logic [15:0] range;
  } point_t;

  typedef struct packed {
    logic        valid;
    logic [7:0]  intensity;
    logic [15:0] range;
  } pixel_t;

  typedef struct packed {
    pixel_t high;
    pixel_t low;
  } word_t;

  point_t read_point;
  point_t data_point;
  point_t compare_point;
  logic   data_valid;
  logic   compare_valid;
  logic   update_valid;

  word_t  bank_word;
  word_t  compare_word;
  word_t  update_word;
  word_t  settled_word;
  word_t  current_word;
  word_t  merged_word;
  logic   stored_valid;
  logic [15:0] stored_range;
  pixel_t arriving;
  logic   wins;
  logic   forward_recent;
  logic   forward_older;
  logic [2:0] update_bank;
  logic [7:0] update_address;

  // bank read in the cycle after acceptance
  always_ff @(posedge clk) begin
    if (point_valid) begin
      read_point.bank <= point_bank;
      read_point.address <= point_address;
      read_point.half <= point_half;
      read_point.intensity <= point_intensity;
      read_point.range <= point_range;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      compare_valid <= 1'b0;
      update_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= point_valid;
      data_valid <= read_valid;
      compare_valid <= data_valid;
      update_valid <= compare_valid;
      write_valid <= compare_valid & wins;
    end
  end

  // Point and word fields load only when the stage ahead holds a point, so that synthesis puts
  // them behind clock gates that shut while the binning pipeline stands still. Each is read only
  // under its own stage's valid flag (or a flag loaded from it), so a field holding the last
  // point's value is never read. The valid flags and blocked_banks clear themselves and stay on
  // the free clock.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_point <= read_point;
    end
    if (data_valid) begin
      compare_point <= data_point;
    end
  end

  assign mark_valid = read_valid;
  assign mark_slot = read_point.address[3:0];
  assign mark_group = read_point.address[7:4];

  // the port holds a point whose read would share its edge with the write of the point now in the compare stage
  always_ff @(posedge clk) begin
    if (rst) begin
      blocked_banks <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        blocked_banks[b] <= data_valid & (data_point.bank == 3'(b));
      end
    end
  end

  assign read_bank = read_point.bank;
  assign read_address = read_point.address;

  // read data capture and forward select
  assign bank_word = bank_data[50 * data_point.bank +: 50];

  // read only in the compare stage, under compare_valid
  always_ff @(posedge clk) begin
    if (data_valid) begin
      compare_word <= bank_word;
      forward_recent <= compare_valid & ({data_point.bank, data_point.address} == {compare_point.bank, compare_point.address});
      forward_older <= update_valid & ({data_point.bank, data_point.address} == {update_bank, update_address});
    end
  end

  // depth test, one cycle through the update register
  assign current_word = forward_recent ? update_word : (forward_older ? settled_word : compare_word);
  assign stored_valid = compare_point.half ? current_word.high.valid : current_word.low.valid;
  assign stored_range = compare_point.half ? current_word.high.range : current_word.low.range;

  assign arriving.valid = 1'b1;
  assign arriving.intensity = compare_point.intensity;
  assign arriving.range = compare_point.range;

  assign wins = ~stored_valid | (compare_point.range < stored_range);

  always_comb begin
    merged_word = current_word;
    if (wins) begin
      if (compare_point.half) begin
        merged_word.high = arriving;
      end else begin
        merged_word.low = arriving;
      end
    end
  end

  // the update stage is read under update_valid, by the bank write (write_valid), pending_slots and
  // forward_older, and by the compare stage through forward_recent, which is set only when the
  // compare stage held a point; the settled word is read through forward_older, set only when the
  // update stage held a point
  always_ff @(posedge clk) begin
    if (compare_valid) begin
      update_word <= merged_word;
      update_bank <= compare_point.bank;
      update_address <= compare_point.address;
    end
    if (update_valid) begin
      settled_word <= update_word;
    end
  end

  assign write_bank = update_bank;
  assign write_address = update_address;
  assign write_data = update_word;

  assign binning_idle = ~read_valid & ~data_valid & ~compare_valid & ~update_valid;

  // pairs with a point between its read and its write
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_slots <= 16'd0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        pending_slots[s] <= (read_valid & (read_point.address[3:0] == 4'(s)))
                          | (data_valid & (data_point.address[3:0] == 4'(s)))
                          | (compare_valid & (compare_point.address[3:0] == 4'(s)))
                          | (update_valid & (update_address[3:0] == 4'(s)));
      end
    end
  end

endmodule
