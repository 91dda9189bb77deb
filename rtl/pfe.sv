module pfe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tlast,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANES = 32;

  logic         rst;
  logic         hrst;

  // fabric to compute
  logic         ctrl_enable;
  logic [3:0]   csr_range_shift;
  logic [3:0]   csr_intensity_shift;
  logic [4:0]   csr_requant_shift;
  logic [3:0]   csr_return_mask;
  logic         status_idle;
  logic         status_running;
  logic         cdc_req;
  logic         cdc_ack;
  logic [1:0]   request_op;
  logic [5:0]   request_addr;
  logic [255:0] request_data;
  logic         response_error;
  logic [255:0] response_data;
  logic         fabric_ready;
  logic         compute_ready;

  // engine
  logic         run;
  logic         flush_all;
  logic [3:0]   return_mask;
  logic [3:0]   range_shift;
  logic [3:0]   intensity_shift;
  logic [4:0]   requant_shift;
  logic         tbl_valid;
  logic [3:0]   tbl_index;
  logic [255:0] tbl_data;
  logic         host_sel;
  logic         host_ce;
  logic         host_we;
  logic [5:0]   host_addr;
  logic [255:0] host_wdata;
  logic [255:0] host_rdata;
  logic         front_idle;
  logic         init_done;
  logic         back_idle;
  logic [31:0]  count_accepted;
  logic [31:0]  count_masked;
  logic [31:0]  count_late;
  logic [31:0]  count_output;

  // point input and window
  logic         window_valid;
  logic         window_flush;
  logic [15:0]  window_tail;
  logic         base_event;
  logic         head_event;
  logic         flush_event;
  logic [15:0]  event_column;
  logic         point_valid;
  logic [2:0]   point_bank;
  logic [7:0]   point_address;
  logic         point_half;
  logic [15:0]  point_range;
  logic [7:0]   point_intensity;
  logic         point_idle;

  // binning and banks
  logic         mark_valid;
  logic [3:0]   mark_slot;
  logic [3:0]   mark_group;
  logic [15:0]  pending_slots;
  logic [7:0]   blocked_banks;
  logic         read_valid;
  logic [2:0]   read_bank;
  logic [7:0]   read_address;
  logic         write_valid;
  logic [2:0]   write_bank;
  logic [7:0]   write_address;
  logic [49:0]  write_data;
  logic [399:0] bank_data;
  logic         binning_idle;
  logic [7:0]   clear_banks;
  logic [7:0]   clear_address;
  logic [7:0]   clear_grant;

  // gather
  logic         gather_start;
  logic [3:0]   gather_slot;
  logic [14:0]  gather_pair;
  logic [15:0]  gather_groups;
  logic         gather_left_missing;
  logic         gather_done;
  logic         gather_idle;
  logic [7:0]   gather_banks;
  logic [63:0]  gather_address;
  logic         gather_grant;

  // features
  logic         feat_valid;
  logic         feat_ready;
  logic [191:0] feat_inputs;
  logic [6:0]   feat_ring;
  logic [15:0]  feat_column;
  logic [15:0]  feat_range;

  // lanes and output
  logic         entry_free;
  logic         point_start;
  logic         weight_ce;
  logic [5:0]   weight_addr;
  logic [255:0] weight_data;
  logic         lane_valid;
  logic         lane_clear;
  logic         lane_last;
  logic         lane_pass;
  logic [7:0]   lane_input;
  logic         hold_valid;
  logic         hold_pass;
  logic [24*LANES-1:0] hold_acc;
  logic         result_valid;
  logic         result_pass;
  logic         result_last;
  logic [7:0]   result_low;
  logic [7:0]   result_high;

  // scan chains are stitched in the layout flow
  logic         unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = 16'd0;

  // resets
  pfe_reset_sync u_reset_compute (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  pfe_reset_sync u_reset_fabric (
    .clk(hclk),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .rst(hrst)
  );

  // fabric domain
  pfe_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .rst(hrst),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .ctrl_enable(ctrl_enable),
    .csr_range_shift(csr_range_shift),
    .csr_intensity_shift(csr_intensity_shift),
    .csr_requant_shift(csr_requant_shift),
    .csr_return_mask(csr_return_mask),
    .status_idle(status_idle),
    .status_running(status_running),
    .cdc_req(cdc_req),
    .cdc_ack(cdc_ack),
    .request_op(request_op),
    .request_addr(request_addr),
    .request_data(request_data),
    .response_error(response_error),
    .response_data(response_data),
    .fabric_ready(fabric_ready),
    .compute_ready(compute_ready)
  );

  // engine
  pfe_engine u_engine (
    .clk(clk),
    .rst(rst),
    .cdc_req(cdc_req),
    .cdc_ack(cdc_ack),
    .request_op(request_op),
    .request_addr(request_addr),
    .request_data(request_data),
    .response_error(response_error),
    .response_data(response_data),
    .fabric_ready(fabric_ready),
    .compute_ready(compute_ready),
    .ctrl_enable(ctrl_enable),
    .csr_range_shift(csr_range_shift),
    .csr_intensity_shift(csr_intensity_shift),
    .csr_requant_shift(csr_requant_shift),
    .csr_return_mask(csr_return_mask),
    .status_idle(status_idle),
    .status_running(status_running),
    .run(run),
    .flush_all(flush_all),
    .return_mask(return_mask),
    .range_shift(range_shift),
    .intensity_shift(intensity_shift),
    .front_idle(front_idle),
    .init_done(init_done),
    .count_accepted(count_accepted),
    .count_masked(count_masked),
    .count_late(count_late),
    .requant_shift(requant_shift),
    .tbl_valid(tbl_valid),
    .tbl_index(tbl_index),
    .tbl_data(tbl_data),
    .host_sel(host_sel),
    .host_ce(host_ce),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_rdata(host_rdata),
    .back_idle(back_idle),
    .count_output(count_output)
  );

  // point input
  pfe_point_in u_point_in (
    .clk(clk),
    .rst(rst),
    .run(run),
    .init_done(init_done),
    .return_mask(return_mask),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .window_valid(window_valid),
    .window_flush(window_flush),
    .window_tail(window_tail),
    .base_event(base_event),
    .head_event(head_event),
    .flush_event(flush_event),
    .event_column(event_column),
    .point_valid(point_valid),
    .point_bank(point_bank),
    .point_address(point_address),
    .point_half(point_half),
    .point_range(point_range),
    .point_intensity(point_intensity),
    .blocked_banks(blocked_banks),
    .point_idle(point_idle),
    .count_accepted(count_accepted),
    .count_masked(count_masked),
    .count_late(count_late)
  );

  // binning
  pfe_binning u_binning (
    .clk(clk),
    .rst(rst),
    .point_valid(point_valid),
    .point_bank(point_bank),
    .point_address(point_address),
    .point_half(point_half),
    .point_range(point_range),
    .point_intensity(point_intensity),
    .mark_valid(mark_valid),
    .mark_slot(mark_slot),
    .mark_group(mark_group),
    .pending_slots(pending_slots),
    .blocked_banks(blocked_banks),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_address(read_address),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .bank_data(bank_data),
    .binning_idle(binning_idle)
  );

  // image banks
  pfe_bank_array u_bank_array (
    .clk(clk),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_address(read_address),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .clear_banks(clear_banks),
    .clear_address(clear_address),
    .clear_grant(clear_grant),
    .gather_banks(gather_banks),
    .gather_address(gather_address),
    .gather_grant(gather_grant),
    .bank_data(bank_data)
  );

  // window
  pfe_window u_window (
    .clk(clk),
    .rst(rst),
    .flush_all(flush_all),
    .base_event(base_event),
    .head_event(head_event),
    .flush_event(flush_event),
    .event_column(event_column),
    .mark_valid(mark_valid),
    .mark_slot(mark_slot),
    .mark_group(mark_group),
    .pending_slots(pending_slots),
    .point_idle(point_idle),
    .binning_idle(binning_idle),
    .gather_idle(gather_idle),
    .window_valid(window_valid),
    .window_flush(window_flush),
    .window_tail(window_tail),
    .clear_banks(clear_banks),
    .clear_address(clear_address),
    .clear_grant(clear_grant),
    .gather_start(gather_start),
    .gather_slot(gather_slot),
    .gather_pair(gather_pair),
    .gather_groups(gather_groups),
    .gather_left_missing(gather_left_missing),
    .gather_done(gather_done),
    .init_done(init_done),
    .front_idle(front_idle)
  );

  // gather
  pfe_gather u_gather (
    .clk(clk),
    .rst(rst),
    .range_shift(range_shift),
    .intensity_shift(intensity_shift),
    .gather_start(gather_start),
    .gather_slot(gather_slot),
    .gather_pair(gather_pair),
    .gather_groups(gather_groups),
    .gather_left_missing(gather_left_missing),
    .gather_done(gather_done),
    .gather_idle(gather_idle),
    .gather_banks(gather_banks),
    .gather_address(gather_address),
    .gather_grant(gather_grant),
    .bank_data(bank_data),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_inputs(feat_inputs),
    .feat_ring(feat_ring),
    .feat_column(feat_column),
    .feat_range(feat_range)
  );

  // multiply-accumulate sequencing
  pfe_mac_ctrl u_mac_ctrl (
    .clk(clk),
    .rst(rst),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_inputs(feat_inputs),
    .entry_free(entry_free),
    .point_start(point_start),
    .weight_ce(weight_ce),
    .weight_addr(weight_addr),
    .lane_valid(lane_valid),
    .lane_clear(lane_clear),
    .lane_last(lane_last),
    .lane_pass(lane_pass),
    .lane_input(lane_input)
  );

  // weight memory
  pfe_weight_mem u_weight_mem (
    .clk(clk),
    .scan_en(scan_en),
    .host_sel(host_sel),
    .host_ce(host_ce),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_rdata(host_rdata),
    .weight_ce(weight_ce),
    .weight_addr(weight_addr),
    .weight_data(weight_data)
  );

  // lanes
  pfe_lane_array #(
    .LANES(LANES)
  ) u_lane_array (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_clear(lane_clear),
    .lane_last(lane_last),
    .lane_pass(lane_pass),
    .lane_input(lane_input),
    .weight_data(weight_data),
    .hold_valid(hold_valid),
    .hold_pass(hold_pass),
    .hold_acc(hold_acc)
  );

  // requantization
  pfe_requant u_requant (
    .clk(clk),
    .rst(rst),
    .requant_shift(requant_shift),
    .tbl_valid(tbl_valid),
    .tbl_index(tbl_index),
    .tbl_data(tbl_data),
    .hold_valid(hold_valid),
    .hold_pass(hold_pass),
    .hold_acc(hold_acc),
    .result_valid(result_valid),
    .result_pass(result_pass),
    .result_last(result_last),
    .result_low(result_low),
    .result_high(result_high)
  );

  // feature output
  pfe_feature_out u_feature_out (
    .clk(clk),
    .rst(rst),
    .point_start(point_start),
    .feat_ring(feat_ring),
    .feat_column(feat_column),
    .feat_range(feat_range),
    .entry_free(entry_free),
    .result_valid(result_valid),
    .result_pass(result_pass),
    .result_last(result_last),
    .result_low(result_low),
    .result_high(result_high),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .count_output(count_output),
    .back_idle(back_idle)
  );

endmodule
