`timescale 1ns/1ps

module pfe_tb;

  // segment flags and actions, as written by the case generator
  localparam int DISABLE_AFTER = 1;
  localparam int RELOAD = 2;
  localparam int PRESET = 4;
  localparam int OVERLAP = 8;
  localparam int CHECK_COUNTERS = 16;

  localparam int ACTION_NONE = 0;
  localparam int ACTION_CUT_COMPUTE = 1;
  localparam int ACTION_FABRIC_DRAIN = 2;
  localparam int ACTION_CUT_BOTH = 3;
  localparam int ACTION_DISABLE_PULSE = 4;
  localparam int ACTION_FIRST_CYCLE = 5;
  localparam int ACTION_LATENCY = 6;
  localparam int ACTION_DRAIN_RACE = 7;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG_HOLDS = 2;
  localparam int READY_SPARSE = 3;
  localparam int READY_HOLD_START = 4;
  localparam int READY_HELD = 5;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] SHIFT = 12'h004;
  localparam logic [11:0] MASK = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] ACCEPTED = 12'h010;
  localparam logic [11:0] MASKED = 12'h014;
  localparam logic [11:0] LATE = 12'h018;
  localparam logic [11:0] OUTPUT = 12'h01C;
  localparam logic [11:0] ID = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5046_0014;

  localparam int OKAY = 1;
  localparam int ERROR = 2;
  localparam int ABORTED = 3;

  localparam int SET_MAIN = 0;
  localparam int SET_WIDE = 1;
  localparam int LONE_WORD = 20;
  localparam logic [31:0] LONE_DATA = 32'h5A3C_96E1;

  localparam real HOLD_NS = 0.05;
  localparam real RESET_MIN_NS = 25.0;

  // cycles from the binning of the point that closes pair q + 1 to the first beat of pair q, when
  // the first pixel of pair q is the even column of the first ring of its group
  localparam int CLOSE_TO_BEAT = 88;

  // run selection
  string test_name = "workload";
  string start_order = "";
  string drain_cause = "write";
  string case_root = "tests/cases";
  int seed = 1;
  real period_ns = 0.909;
  real hclk_phase_ns = 0.0;
  int errors = 0;
  int max_errors = 20;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata = 64'd0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [31:0] m_axis_tuser;
  logic m_axis_tlast;
  logic hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = 32'd0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  pfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [511:0] segments_mem [0:255];
  logic [79:0] points_mem [0:8191];
  logic [167:0] beats_mem [0:32767];
  logic [255:0] weights_mem [0:383];
  logic [511:0] host_mem [0:255];
  int segment_total = 0;
  int point_total = 0;
  int beat_total = 0;
  int host_total = 0;

  function automatic int field(input int segment, input int index);
    return int'(segments_mem[segment + 1][32 * index +: 32]);
  endfunction

  function automatic logic [255:0] weight_word(input int set, input int word);
    return weights_mem[64 * set + word];
  endfunction

  function automatic int host_field(input int index, input int position);
    return int'(host_mem[index + 1][32 * position +: 32]);
  endfunction

  // reporting
  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endtask

  // loop bounds are variables so that loops stay loops in compiled simulators
  int lanes_per_beat = 16;
  int parts_per_word = 8;
  int weight_words = 64;
  int size_codes = 8;
  int poll_limit = 100;
  int transfer_repeats = 4;
  int transfer_kinds = 3;
  int sweep_steps = 24;
  int unaligned_targets = 11;

  // clocks
  real hclk_stretch = 0.0;

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("max_errors=%d", max_errors)) begin
    end
    if ($value$plusargs("start=%s", start_order)) begin
    end
    if ($value$plusargs("cases=%s", case_root)) begin
    end
    if ($value$plusargs("drain=%s", drain_cause)) begin
    end
    void'($urandom(seed));
    hclk_phase_ns = 0.311 + 2.17 * ((seed * 0.6180339887) - $floor(seed * 0.6180339887));
  end

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.001;
    #(hclk_phase_ns);
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #(1.25 + hclk_stretch);
      hclk_stretch = 0.0;
    end
  end

  // a single long low phase puts the next hclk edge half a clk cycle after a clk edge
  // The edges are timed here rather than in a process of their own, because a new process would
  // change the random seeds of every process declared after it.
  task automatic align_fabric_phase();
    realtime clk_edge;
    realtime clk_cycle;
    realtime target;
    @(posedge clk);
    clk_edge = $realtime;
    @(posedge clk);
    clk_cycle = $realtime - clk_edge;
    clk_edge = $realtime;
    @(posedge hclk);
    target = clk_edge + 0.5 * clk_cycle;
    while (target < $realtime + 2.55) target += clk_cycle;
    hclk_stretch = target - ($realtime + 2.5);
    @(posedge hclk);
  endtask

  // a single long low phase moves hclk against clk by a random fraction of a cycle
  task automatic shift_fabric_phase();
    if (test_name == "workload") return;
    hclk_stretch = $urandom_range(50, 2450) / 1000.0;
    @(posedge hclk);
    @(posedge hclk);
  endtask

  longint cycle = 0;
  longint hcycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // reset bookkeeping
  longint compute_fall_cycle = 0;
  longint compute_rise_cycle = 0;
  longint fabric_fall_hcycle = 0;
  bit just_reset = 1'b0;

  // a domain that has not yet been reset from the start state drives nothing that can be judged
  bit compute_known = 1'b1;
  bit fabric_known = 1'b1;

  // AHB-Lite manager
  localparam int QUEUE = 1024;
  logic request_write [0:QUEUE-1];
  logic [11:0] request_addr [0:QUEUE-1];
  logic [2:0] request_size [0:QUEUE-1];
  logic [31:0] request_wdata [0:QUEUE-1];
  logic request_sel [0:QUEUE-1];
  logic [1:0] request_trans [0:QUEUE-1];
  int request_idle [0:QUEUE-1];
  int result_status [0:QUEUE-1];
  logic [31:0] result_rdata [0:QUEUE-1];
  int result_waits [0:QUEUE-1];
  int pushed = 0;
  int issued = 0;
  int address_id = -1;
  int data_id = -1;
  int idle_left = 0;
  bit error_first = 1'b0;

  function automatic int ahb_push(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                  input logic [2:0] size = 3'b010, input bit sel = 1'b1,
                                  input int idle = 0, input logic [1:0] trans = 2'b10);
    int id;
    int slot;
    id = pushed;
    slot = id % QUEUE;
    request_write[slot] = write;
    request_addr[slot] = addr;
    request_size[slot] = size;
    request_wdata[slot] = wdata;
    request_sel[slot] = sel;
    request_trans[slot] = trans;
    request_idle[slot] = idle;
    result_status[slot] = 0;
    result_rdata[slot] = 32'd0;
    result_waits[slot] = 0;
    pushed++;
    return id;
  endfunction

  function automatic void ahb_drive_address();
    int slot;
    if (address_id >= 0) begin
      slot = address_id % QUEUE;
      hsel = request_sel[slot];
      haddr = request_addr[slot];
      htrans = request_trans[slot];
      hwrite = request_write[slot];
      hsize = request_size[slot];
    end else begin
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 12'($urandom);
      hwrite = 1'($urandom);
      hsize = 3'($urandom);
    end
    if (data_id >= 0 && request_write[data_id % QUEUE]) hwdata = request_wdata[data_id % QUEUE];
    else hwdata = $urandom;
  endfunction

  function automatic void ahb_next_address();
    address_id = -1;
    if (issued < pushed) begin
      if (idle_left < 0) idle_left = request_idle[issued % QUEUE];
      if (idle_left == 0) begin
        address_id = issued;
        issued++;
        idle_left = -1;
      end else begin
        idle_left--;
      end
    end
  endfunction

  function automatic void ahb_abort();
    if (data_id >= 0) result_status[data_id % QUEUE] = ABORTED;
    if (address_id >= 0) result_status[address_id % QUEUE] = ABORTED;
    data_id = -1;
    address_id = -1;
    error_first = 1'b0;
    idle_left = -1;
  endfunction

  // the manager leaves reset at once, so a queued transfer takes the first edge after the rise
  function automatic void ahb_release();
    if (address_id < 0 && data_id < 0 && issued < pushed) begin
      address_id = issued;
      issued++;
      idle_left = -1;
    end
    ahb_drive_address();
  endfunction

  initial begin : ahb_manager
    logic ready;
    logic response;
    logic [31:0] read_data;
    int slot;
    idle_left = -1;
    forever begin
      @(posedge hclk);
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
      if (!hresetn) begin
        #HOLD_NS;
        ahb_drive_address();
        continue;
      end

      // data phase
      if (data_id >= 0) begin
        slot = data_id % QUEUE;
        if (ready) begin
          if (response && !error_first) fail($sformatf("AHB ERROR without its first cycle at %03x", request_addr[slot]));
          if (!response && error_first) fail($sformatf("AHB ERROR first cycle not followed by a second at %03x", request_addr[slot]));
          result_status[slot] = response ? ERROR : OKAY;
          result_rdata[slot] = read_data;
          data_id = -1;
          error_first = 1'b0;
        end else begin
          if (error_first && !response) fail("AHB ERROR first cycle followed by a plain wait state");
          error_first = response;
          result_waits[slot]++;
        end
      end else if (fabric_known && (!ready || response)) begin
        fail($sformatf("AHB response hreadyout=%0b hresp=%0b with no transfer in its data phase", ready, response));
      end

      // address phase
      if (ready) begin
        if (address_id >= 0) begin
          data_id = address_id;
          if (!request_sel[data_id % QUEUE] || !request_trans[data_id % QUEUE][1]) begin
            result_status[data_id % QUEUE] = OKAY;
            data_id = -1;
          end
        end
        ahb_next_address();
      end
      #HOLD_NS;
      ahb_drive_address();
    end
  end

  task automatic ahb_wait(input int id, output int status, output logic [31:0] data);
    wait (result_status[id % QUEUE] != 0);
    status = result_status[id % QUEUE];
    data = result_rdata[id % QUEUE];
  endtask

  // a transfer that never ends stops the run
  initial begin : ahb_watchdog
    int oldest;
    longint since;
    oldest = -1;
    since = 0;
    forever begin
      @(posedge hclk);
      if (data_id >= 0 && data_id == oldest) begin
        if (hcycle - since > 20000) begin
          $display("ERROR at %0.3f ns: AHB transfer to %03x never completed", $realtime, request_addr[oldest % QUEUE]);
          $display("BENCH FAIL");
          $finish;
        end
      end else begin
        oldest = data_id;
        since = hcycle;
      end
    end
  end

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output int status);
    logic [31:0] unused;
    ahb_wait(ahb_push(1'b1, addr, data), status, unused);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output int status);
    ahb_wait(ahb_push(1'b0, addr, 32'd0), status, data);
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input int expected,
                              input string what);
    int status;
    ahb_write(addr, data, status);
    if (status != expected)
      fail($sformatf("%s: write %03x gave %s, expected %s", what, addr, status_name(status), status_name(expected)));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    int status;
    logic [31:0] data;
    ahb_read(addr, data, status);
    if (status != OKAY) fail($sformatf("%s: read %03x gave %s", what, addr, status_name(status)));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %03x gave %08x, expected %08x (mask %08x)", what, addr, data, expected, mask));
  endtask

  task automatic expect_error_read(input logic [11:0] addr, input logic [2:0] size, input string what);
    int status;
    logic [31:0] data;
    ahb_wait(ahb_push(1'b0, addr, 32'd0, size), status, data);
    if (status != ERROR) fail($sformatf("%s: read %03x size %0d gave %s, expected ERROR", what, addr, size, status_name(status)));
  endtask

  // the word that an unaligned transfer points into reads the same before and after it
  task automatic expect_unaligned(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                  input int expected, input string what, input logic [2:0] size = 3'b010);
    int status;
    int first_status;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] unused;
    logic [11:0] word_addr;
    word_addr = {addr[11:2], 2'b00};
    ahb_read(word_addr, first_data, first_status);
    ahb_wait(ahb_push(write, addr, data, size), status, unused);
    if (status != expected && write)
      fail($sformatf("%s: write %03x gave %s, expected %s", what, addr, status_name(status), status_name(expected)));
    if (status != expected && !write)
      fail($sformatf("%s: read %03x gave %s, expected %s", what, addr, status_name(status), status_name(expected)));
    ahb_read(word_addr, second_data, status);
    if (status != first_status || second_data !== first_data)
      fail($sformatf("%s: %03x read %s %08x ahead of the transfer to %03x and %s %08x after it", what, word_addr,
                     status_name(first_status), first_data, addr, status_name(status), second_data));
  endtask

  function automatic string status_name(input int status);
    case (status)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABORTED: return "ABORTED";
      default: return "PENDING";
    endcase
  endfunction

  function automatic logic [11:0] weight_address(input int word, input int part);
    return 12'h800 | 12'(word << 5) | 12'(part << 2);
  endfunction

  function automatic logic [11:0] unaligned_target(input int index);
    case (index)
      0: return CTRL;
      1: return SHIFT;
      2: return MASK;
      3: return STATUS;
      4: return ACCEPTED;
      5: return LATE;
      6: return ID;
      7: return 12'h024;
      8: return 12'h7FC;
      9: return weight_address(5, 2);
      default: return weight_address(5, 7);
    endcase
  endfunction

  // point source
  int send_next = 0;
  int send_end = 0;
  int send_idle = 0;
  bit send_abort = 1'b0;
  int segment_accepted = 0;
  longint first_accept_cycle = -1;
  longint accept_cycles [0:8191];

  initial begin : point_source
    bit handshake;
    forever begin
      @(posedge clk);
      handshake = s_axis_tvalid && s_axis_tready;
      if (handshake) begin
        segment_accepted++;
        if (first_accept_cycle < 0) first_accept_cycle = cycle;
        accept_cycles[send_next] = cycle;
        send_next++;
        if (send_next < send_end) send_idle = int'(points_mem[send_next][79:72]);
      end
      #HOLD_NS;
      if (send_abort) begin
        s_axis_tvalid = 1'b0;
      end else if (handshake || !s_axis_tvalid) begin
        s_axis_tvalid = 1'b0;
        if (send_next < send_end) begin
          if (send_idle > 0) begin
            send_idle--;
          end else begin
            s_axis_tdata = points_mem[send_next][63:0];
            s_axis_tlast = points_mem[send_next][64];
            s_axis_tvalid = 1'b1;
          end
        end
      end
      if (!s_axis_tvalid) begin
        s_axis_tdata = {$urandom, $urandom};
        s_axis_tlast = 1'($urandom);
      end
    end
  end

  task automatic start_points(input int first, input int count);
    segment_accepted = 0;
    first_accept_cycle = -1;
    send_idle = count > 0 ? int'(points_mem[first][79:72]) : 0;
    send_next = first;
    send_end = first + count;
  endtask

  task automatic wait_points_accepted(input string what);
    longint start;
    int last_next;
    start = cycle;
    last_next = send_next;
    while (send_next < send_end) begin
      @(posedge clk);
      if (send_next != last_next) begin
        last_next = send_next;
        start = cycle;
      end
      if (cycle - start > 100000) begin
        fail($sformatf("%s: input stalled with %0d of its points left", what, send_end - send_next));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // output sink
  int ready_mode = READY_ALWAYS;
  longint ready_mode_cycle = 0;

  initial begin : output_ready
    int phase_left;
    bit level;
    phase_left = 0;
    level = 1'b1;
    forever begin
      @(posedge clk);
      #HOLD_NS;
      case (ready_mode)
        READY_RANDOM: m_axis_tready = 1'($urandom);
        READY_SPARSE: m_axis_tready = ($urandom_range(0, 7) == 0);
        READY_LONG_HOLDS: begin
          if (phase_left <= 0) begin
            level = !level;
            phase_left = level ? $urandom_range(100, 800) : $urandom_range(1000, 5000);
          end
          phase_left--;
          m_axis_tready = level;
        end
        READY_HOLD_START: m_axis_tready = (cycle - ready_mode_cycle > 3000);
        READY_HELD: m_axis_tready = 1'b0;
        default: m_axis_tready = 1'b1;
      endcase
    end
  end

  task automatic set_ready_mode(input int mode);
    ready_mode_cycle = cycle;
    ready_mode = mode;
  endtask

  // output checker
  int expect_index = 0;
  int expect_end = 0;
  int output_points = 0;
  int watched_beat = -1;
  longint watched_beat_cycle = -1;
  longint point_cycles [0:8191];

  function automatic int segment_of_beat(input int beat);
    for (int s = 0; s < segment_total; s++)
      if (beat >= field(s, 2) && beat < field(s, 2) + field(s, 3)) return s;
    return -1;
  endfunction

  task automatic report_beat_mismatch(input int index, input logic [127:0] data, input logic [31:0] user,
                                      input logic last);
    logic [167:0] expected;
    int segment;
    string lanes;
    expected = beats_mem[index];
    segment = segment_of_beat(index);
    lanes = "";
    for (int j = 0; j < lanes_per_beat; j++)
      if (data[8*j +: 8] !== expected[8*j +: 8])
        lanes = {lanes, $sformatf(" ch%0d:%0d/%0d", 16 * (index % 4) + j, data[8*j +: 8], expected[8*j +: 8])};
    fail($sformatf("beat %0d (segment %0d, point %0d, beat %0d): tuser %08x expected %08x (ring %0d/%0d colfield %0d/%0d range %0d/%0d) tlast %0b/%0b data%s",
                   index, segment, (index - field(segment, 2)) / 4, index % 4, user, expected[159:128],
                   user[6:0], expected[134:128], user[15:7], expected[143:135], user[31:16], expected[159:144],
                   last, expected[160], lanes));
  endtask

  initial begin : output_checker
    bit held;
    logic [127:0] held_data;
    logic [31:0] held_user;
    logic held_last;
    held = 1'b0;
    held_data = '0;
    held_user = '0;
    held_last = 1'b0;
    forever begin
      @(posedge clk);

      // stable while stalled
      if (held && compute_known && rst_n && cycle - compute_fall_cycle > 8) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell without a handshake");
        else if (m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last)
          fail("m_axis beat changed while stalled");
      end
      held = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_user = m_axis_tuser;
      held_last = m_axis_tlast;

      // outputs mean nothing until the first reset has acted
      if (m_axis_tvalid && m_axis_tready && compute_known && (rst_n || cycle - compute_fall_cycle >= 5)) begin
        if (expect_index >= expect_end) begin
          fail($sformatf("unexpected beat tuser %08x", m_axis_tuser));
        end else begin
          if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== beats_mem[expect_index][160:0])
            report_beat_mismatch(expect_index, m_axis_tdata, m_axis_tuser, m_axis_tlast);
          if (expect_index % 4 == 0 && output_points < 8192) begin
            point_cycles[output_points] = cycle;
            output_points++;
          end
          if (expect_index == watched_beat) watched_beat_cycle = cycle;
          expect_index++;
        end
      end
    end
  end

  task automatic wait_outputs(input string what);
    longint start;
    int last_index;
    start = cycle;
    last_index = expect_index;
    while (expect_index < expect_end) begin
      @(posedge clk);
      if (expect_index != last_index) begin
        last_index = expect_index;
        start = cycle;
      end
      if (cycle - start > 60000) begin
        fail($sformatf("%s: %0d beats never came", what, expect_end - expect_index));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // port rules while the compute domain is in reset and during its initial clear
  initial begin : compute_port_rules
    int since_frame_end;
    since_frame_end = 100;
    forever begin
      @(posedge clk);

      // a frame end closes the port at once, and its flush starts at the earliest two cycles later
      if (since_frame_end < 3 && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready rose %0d cycles after a transfer with tlast", since_frame_end + 1));
      if (since_frame_end < 100) since_frame_end++;
      if (s_axis_tvalid && s_axis_tready && s_axis_tlast) since_frame_end = 0;

      if (!rst_n && cycle - compute_fall_cycle >= 5) begin
        if (s_axis_tready !== 1'b0) fail("s_axis_tready not 0 during compute reset");
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not 0 during compute reset");
      end
      if (compute_known && rst_n && cycle - compute_rise_cycle < 256) begin
        if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready rose %0d cycles after compute reset, before the initial clear ended", cycle - compute_rise_cycle));
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid during the initial clear");
      end
    end
  end

  initial begin : fabric_port_rules
    forever begin
      @(posedge hclk);
      if (!hresetn && hcycle - fabric_fall_hcycle >= 5) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("hreadyout not 1 or hresp not 0 during fabric reset");
      end
    end
  end

  // resets
  task automatic compute_reset_low();
    rst_n = 1'b0;
    compute_fall_cycle = cycle;
    compute_known = 1'b1;
  endtask

  task automatic compute_reset_high();
    rst_n = 1'b1;
    compute_rise_cycle = cycle;
    just_reset = 1'b1;
  endtask

  task automatic fabric_reset_low();
    hresetn = 1'b0;
    fabric_fall_hcycle = hcycle;
    fabric_known = 1'b1;
    ahb_abort();
    ahb_drive_address();
  endtask

  task automatic fabric_reset_high();
    hresetn = 1'b1;
    ahb_release();
  endtask

  // bench view of the design
  bit enabled = 1'b0;
  logic [31:0] shift_value = 32'd0;
  logic [31:0] mask_value = 32'hF;
  int loaded_set = -1;
  longint expect_accepted = 0;
  longint expect_masked = 0;
  longint expect_late = 0;
  longint expect_output = 0;

  task automatic after_compute_reset();
    expect_accepted = 0;
    expect_masked = 0;
    expect_late = 0;
    expect_output = 0;
  endtask

  task automatic after_fabric_reset();
    enabled = 1'b0;
    shift_value = 32'd0;
    mask_value = 32'hF;
  endtask

  task automatic pulse_reset(input bit compute, input bit fabric, input real length_ns);
    #($urandom_range(0, 999) / 1000.0);
    if (compute) compute_reset_low();
    if (fabric) fabric_reset_low();
    #(length_ns);
    if (compute) compute_reset_high();
    if (fabric) fabric_reset_high();
    if (compute) after_compute_reset();
    if (fabric) after_fabric_reset();
  endtask

  task automatic wait_idle(input string what);
    int status;
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      ahb_read(STATUS, data, status);
      if (status == OKAY && data[0] && !data[2]) break;
      polls++;
      if (polls > 4000) begin
        fail($sformatf("%s: STATUS never reported idle (last %08x)", what, data));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic check_counters(input string what);
    expect_read(ACCEPTED, 32'(expect_accepted), 32'hFFFF_FFFF, {what, " accepted counter"});
    expect_read(MASKED, 32'(expect_masked), 32'hFFFF_FFFF, {what, " masked counter"});
    expect_read(LATE, 32'(expect_late), 32'hFFFF_FFFF, {what, " late counter"});
    expect_read(OUTPUT, 32'(expect_output), 32'hFFFF_FFFF, {what, " output counter"});
  endtask

  // weights
  task automatic write_word(input logic [255:0] word, input int index, input string what);
    int ids [0:7];
    int status;
    logic [31:0] unused;
    for (int part = 0; part < parts_per_word; part++)
      ids[part] = ahb_push(1'b1, weight_address(index, part), word[32*part +: 32], 3'b010, 1'b1, 0,
                           part == 0 ? 2'b10 : 2'b11);
    for (int part = 0; part < parts_per_word; part++) begin
      ahb_wait(ids[part], status, unused);
      if (status != OKAY) fail($sformatf("%s: weight word %0d part %0d gave %s", what, index, part, status_name(status)));
      if (part < parts_per_word - 1 && result_waits[ids[part] % QUEUE] != 0)
        fail($sformatf("%s: weight word %0d part %0d took wait states", what, index, part));
    end
  endtask

  task automatic load_weights(input int set, input bit enable_after);
    int ids [$];
    int status;
    logic [31:0] unused;
    shift_fabric_phase();
    for (int word = 0; word < weight_words; word++)
      for (int part = 0; part < parts_per_word; part++)
        ids.push_back(ahb_push(1'b1, weight_address(word, part), weight_word(set, word)[32*part +: 32], 3'b010, 1'b1,
                               0, part == 0 ? 2'b10 : 2'b11));
    if (enable_after) ids.push_back(ahb_push(1'b1, CTRL, 32'd1));
    foreach (ids[index]) begin
      ahb_wait(ids[index], status, unused);
      if (status != OKAY) fail($sformatf("weight load of set %0d: transfer %0d gave %s", set, index, status_name(status)));
    end
    loaded_set = set;
    if (enable_after) enabled = 1'b1;
  endtask

  task automatic read_back_word(input logic [255:0] expected, input int word, input string what);
    int ids [0:7];
    int status;
    logic [31:0] data;
    for (int part = 0; part < parts_per_word; part++) ids[part] = ahb_push(1'b0, weight_address(word, part), 32'd0);
    for (int part = 0; part < parts_per_word; part++) begin
      ahb_wait(ids[part], status, data);
      if (status != OKAY) fail($sformatf("%s: read of word %0d part %0d gave %s", what, word, part, status_name(status)));
      else if (data !== expected[32*part +: 32])
        fail($sformatf("%s: word %0d part %0d read %08x, expected %08x", what, word, part, data, expected[32*part +: 32]));
    end
  endtask

  task automatic read_word(input int word, output logic [255:0] value, input string what);
    int status;
    logic [31:0] data;
    for (int part = 0; part < parts_per_word; part++) begin
      ahb_read(weight_address(word, part), data, status);
      if (status != OKAY) fail($sformatf("%s: read of word %0d part %0d gave %s", what, word, part, status_name(status)));
      value[32*part +: 32] = data;
    end
  endtask

  // configuration for a segment
  task automatic disable_engine(input string what);
    if (enabled) expect_write(CTRL, 32'd0, OKAY, what);
    enabled = 1'b0;
    wait_idle(what);
  endtask

  task automatic configure(input int segment, input string what);
    logic [31:0] shift;
    logic [31:0] mask;
    int set;
    int flags;
    bit reload;
    shift = 32'(field(segment, 4));
    mask = 32'(field(segment, 5));
    set = field(segment, 6);
    flags = field(segment, 7);
    if (flags & PRESET) loaded_set = set;
    reload = (flags & RELOAD) != 0 || loaded_set != set;
    if (enabled && !reload && shift == shift_value && mask == mask_value) return;
    disable_engine(what);
    if (shift != shift_value) begin
      expect_write(SHIFT, shift, OKAY, what);
      shift_value = shift;
    end
    if (mask != mask_value) begin
      expect_write(MASK, mask, OKAY, what);
      mask_value = mask;
    end
    if (reload) begin
      load_weights(set, 1'b1);
    end else begin
      expect_write(CTRL, 32'd1, OKAY, what);
      enabled = 1'b1;
    end
  endtask

  // gather latency of a closing point
  // Each point of the chain is binned at the earliest in the cycle after its transfer and after the
  // point ahead of it left the port, and is held while the point binned three cycles earlier uses
  // its bank. The head moves when the closing point is binned, so the first beat of the pair follows
  // that cycle by the same count whatever the hold was. Gather spends three cycles on each ring of a
  // group and takes the even column first.
  int hold_count [0:3] = '{0, 0, 0, 0};
  int pending_count = 0;

  task automatic check_close_latency(input int first, input int chain, input int closing, input int beat,
                                     input logic later, input string what);
    longint binned [0:15];
    logic [2:0] bank [0:15];
    longint earliest;
    longint slot;
    int hold;
    int length;
    int expected;
    logic [31:0] user;
    length = closing - chain + 1;
    if (length < 1 || length > 16 || accept_cycles[first + chain] - accept_cycles[first + chain - 1] < 16) begin
      fail({what, ": latency case does not start from a quiet port"});
      return;
    end
    hold = 0;
    for (int index = 0; index < length; index++) begin
      bank[index] = points_mem[first + chain + index][26:24];
      earliest = accept_cycles[first + chain + index] + 1;
      if (index > 0 && binned[index - 1] + 1 > earliest) earliest = binned[index - 1] + 1;
      slot = earliest;
      for (int back = 0; back < index; back++)
        if (binned[back] == slot - 3 && bank[back] == bank[index]) slot++;
      binned[index] = slot;
      hold = int'(slot - earliest);
    end
    if (hold > 3) fail($sformatf("%s: closing point held %0d cycles", what, hold));
    else hold_count[hold]++;
    user = beats_mem[beat][159:128];
    expected = CLOSE_TO_BEAT + 3 * int'(user[2:0]) + int'(user[7]);
    // A point for the pair after, binned in the three cycles ahead of the closing point, delays the gather.
    if (watched_beat_cycle < 0) fail({what, ": first beat of the gathered pair not seen"});
    else if (later) begin
      pending_count++;
      if (watched_beat_cycle - binned[length - 1] <= expected)
        fail($sformatf("%s: first beat of the pair (ring %0d) %0d cycles after its closing point was binned, expected later than %0d",
                       what, user[6:0], watched_beat_cycle - binned[length - 1], expected));
    end
    else if (watched_beat_cycle - binned[length - 1] != expected)
      fail($sformatf("%s: first beat of the pair (ring %0d) %0d cycles after its closing point was binned (held %0d), expected %0d",
                     what, user[6:0], watched_beat_cycle - binned[length - 1], hold, expected));
  endtask

  // one segment of the case file
  int segment_index = 0;

  task automatic run_segment(input int segment);
    int first;
    int count;
    int beat_first;
    int beat_count;
    int flags;
    int action;
    int status;
    bit immediate;
    longint delay;
    string what;
    first = field(segment, 0);
    count = field(segment, 1);
    beat_first = field(segment, 2);
    beat_count = field(segment, 3);
    flags = field(segment, 7);
    action = field(segment, 8);
    what = $sformatf("%s segment %0d", test_name, segment);

    if (beat_first != expect_end) fail($sformatf("%s: beat index %0d does not follow %0d", what, beat_first, expect_end));

    // the first point waits at the port from the moment the compute reset ends
    immediate = 1'b0;
    if (action == ACTION_FIRST_CYCLE) begin
      if (!just_reset) begin
        configure(segment, what);
        wait_outputs(what);
        pulse_reset(1'b1, 1'b0, RESET_MIN_NS + $urandom_range(0, 5000) / 1000.0);
      end
      immediate = enabled;
    end
    just_reset = 1'b0;
    set_ready_mode(field(segment, 13));
    expect_end = beat_first + beat_count;
    watched_beat = action == ACTION_LATENCY ? beat_first + 4 * (field(segment, 10) & 16'hFFFF) : -1;
    watched_beat_cycle = -1;

    // points offered ahead of the configuration only where the engine cannot take them early
    if (action == ACTION_FIRST_CYCLE) begin
      if (enabled && (32'(field(segment, 4)) != shift_value || 32'(field(segment, 5)) != mask_value ||
                      field(segment, 6) != loaded_set || (flags & RELOAD) != 0))
        fail({what, ": case file asks for a new configuration on a reset segment"});
      start_points(first, count);
      configure(segment, what);
    end else begin
      configure(segment, what);
      start_points(first, count);
    end

    if (action == ACTION_FIRST_CYCLE && count > 0) begin
      wait_points_accepted(what);
      delay = first_accept_cycle - compute_rise_cycle;
      if (immediate && (delay < 256 || delay > 400))
        fail($sformatf("%s: first point accepted %0d cycles after the compute reset", what, delay));
    end

    // reset in mid traffic
    if (action == ACTION_CUT_COMPUTE || action == ACTION_CUT_BOTH) begin
      while (segment_accepted < field(segment, 9) && send_next < send_end) @(posedge clk);
      send_abort = 1'b1;
      pulse_reset(1'b1, action == ACTION_CUT_BOTH, RESET_MIN_NS);
      send_next = send_end;
      send_abort = 1'b0;
      expect_index = expect_end;
      just_reset = 1'b1;
      return;
    end

    wait_points_accepted(what);
    expect_accepted += count;
    expect_masked += field(segment, 11);
    expect_late += field(segment, 12);
    expect_output += beat_count / 4;

    if (action == ACTION_FABRIC_DRAIN) begin
      pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
    end
    if (action == ACTION_DISABLE_PULSE) begin
      int first_id;
      int second_id;
      logic [31:0] unused;
      first_id = ahb_push(1'b1, CTRL, 32'd0);
      second_id = ahb_push(1'b1, CTRL, 32'd1);
      ahb_wait(first_id, status, unused);
      if (status != OKAY) fail({what, ": disable write refused"});
      ahb_wait(second_id, status, unused);
      if (status != OKAY) fail({what, ": enable write refused"});
    end
    if (flags & DISABLE_AFTER) disable_engine(what);
    if (flags & OVERLAP) return;
    wait_outputs(what);
    if (action == ACTION_LATENCY)
      check_close_latency(first, field(segment, 9) >> 16, field(segment, 9) & 16'hFFFF, watched_beat,
                          field(segment, 10) >> 16 != 0, what);
    if (action == ACTION_FABRIC_DRAIN) wait_idle(what);
    if (flags & CHECK_COUNTERS) check_counters(what);
  endtask

  // reset during a transfer between the clocks
  localparam int KIND_COMMIT = 0;
  localparam int KIND_WEIGHT_READ = 1;
  localparam int KIND_COUNTER_READ = 2;

  int outcome_count [0:3];
  int commit_old = 0;
  int commit_new = 0;

  task automatic reset_in_transfer(input int kind, input bit compute, input bit fabric, input real delay_ns,
                                   input int word);
    int id;
    int status;
    logic [31:0] data;
    logic [255:0] old_word;
    logic [255:0] new_word;
    logic [255:0] seen;
    longint accepted_before;
    string what;
    what = $sformatf("reset (compute %0b fabric %0b) %0.2f ns into %s of word %0d", compute, fabric, delay_ns,
                     kind == KIND_COMMIT ? "a weight commit" : kind == KIND_WEIGHT_READ ? "a weight read" : "a counter read",
                     word);
    old_word = weight_word(loaded_set, word);
    new_word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    accepted_before = expect_accepted;

    if (kind == KIND_COMMIT) begin
      for (int part = 0; part < parts_per_word - 1; part++) expect_write(weight_address(word, part), new_word[32*part +: 32], OKAY, what);
      @(posedge hclk);
      #0.3;
      id = ahb_push(1'b1, weight_address(word, 7), new_word[255:224]);
    end else if (kind == KIND_WEIGHT_READ) begin
      @(posedge hclk);
      #0.3;
      id = ahb_push(1'b0, weight_address(word, word % 8), 32'd0);
    end else begin
      @(posedge hclk);
      #0.3;
      id = ahb_push(1'b0, ACCEPTED, 32'd0);
    end
    #(delay_ns);
    pulse_reset(compute, fabric, RESET_MIN_NS);
    ahb_wait(id, status, data);

    outcome_count[status]++;

    // the transfer itself; one still queued at a fabric reset goes out after it and may meet idle = 0
    if (!fabric && status == ABORTED) fail({what, ": transfer lost"});
    if (status == OKAY && kind == KIND_WEIGHT_READ && data !== old_word[32*(word % 8) +: 32])
      fail($sformatf("%s: read %08x, expected %08x", what, data, old_word[32*(word % 8) +: 32]));
    if (status == OKAY && kind == KIND_COUNTER_READ && data != 32'(accepted_before) && data != 0)
      fail($sformatf("%s: counter read %0d, expected %0d or 0", what, data, accepted_before));

    // recovery
    wait_idle(what);
    if (kind == KIND_COMMIT) begin
      for (int part = 0; part < parts_per_word; part++) begin
        ahb_read(weight_address(word, part), data, status);
        if (status != OKAY) fail($sformatf("%s: read back part %0d gave %s", what, part, status_name(status)));
        seen[32*part +: 32] = data;
      end
      if (seen !== old_word && seen !== new_word)
        fail($sformatf("%s: word holds %064x, neither old %064x nor new %064x", what, seen, old_word, new_word));
      if (seen === old_word) commit_old++;
      else commit_new++;
      if (seen !== old_word) write_word(old_word, word, what);
      read_back_word(weight_word(loaded_set, word ^ 1), word ^ 1, {what, ", neighbor word"});
    end else if (kind == KIND_WEIGHT_READ) begin
      expect_read(weight_address(word, word % 8), old_word[32*(word % 8) +: 32], 32'hFFFF_FFFF, what);
    end else begin
      expect_read(ACCEPTED, 32'(expect_accepted), 32'hFFFF_FFFF, what);
    end
  endtask

  // register map
  task automatic csr_checks();
    int status;
    logic [31:0] data;
    logic [255:0] old_word;
    logic [255:0] new_word;
    int id;
    string what;
    what = "csr";

    wait_idle(what);
    expect_read(CTRL, 32'd0, 32'h1, "CTRL after reset");
    expect_read(SHIFT, 32'd0, 32'h001F_0F0F, "SHIFT after reset");
    expect_read(MASK, 32'hF, 32'hF, "MASK after reset");
    expect_read(STATUS, 32'd1, 32'h7, "STATUS when idle");
    expect_read(ACCEPTED, 32'd0, 32'hFFFF_FFFF, "ACCEPTED after reset");
    expect_read(MASKED, 32'd0, 32'hFFFF_FFFF, "MASKED after reset");
    expect_read(LATE, 32'd0, 32'hFFFF_FFFF, "LATE after reset");
    expect_read(OUTPUT, 32'd0, 32'hFFFF_FFFF, "OUTPUT after reset");

    // STATUS answers without wait states
    id = ahb_push(1'b0, STATUS, 32'd0);
    ahb_wait(id, status, data);
    if (result_waits[id % QUEUE] != 0) fail("STATUS read took wait states");

    // fields
    expect_write(SHIFT, 32'hFFFF_FFFF, OKAY, what);
    expect_read(SHIFT, 32'h001F_0F0F, 32'h001F_0F0F, "SHIFT all ones");
    expect_write(SHIFT, 32'h0012_0A05, OKAY, what);
    expect_read(SHIFT, 32'h0012_0A05, 32'h001F_0F0F, "SHIFT fields");
    expect_write(MASK, 32'h0000_0006, OKAY, what);
    expect_read(MASK, 32'h6, 32'hF, "MASK field");

    // a write followed at once by a read of the same register
    id = ahb_push(1'b1, SHIFT, 32'h0005_0301);
    void'(ahb_push(1'b0, SHIFT, 32'd0));
    ahb_wait(id + 1, status, data);
    if (status != OKAY || (data & 32'h001F_0F0F) != 32'h0005_0301) fail($sformatf("SHIFT read right after its write gave %08x", data));

    // reserved space, read-only registers
    expect_read(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_write(ID, 32'hFFFF_FFFF, OKAY, what);
    expect_write(ID, 32'h0000_0000, OKAY, what);
    expect_read(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
    expect_write(12'h024, 32'hFFFF_FFFF, OKAY, what);
    expect_read(12'h024, 32'd0, 32'hFFFF_FFFF, "reserved 0x024");
    expect_write(12'h3A4, 32'h1234_5678, OKAY, what);
    expect_read(12'h3A4, 32'd0, 32'hFFFF_FFFF, "reserved 0x3A4");
    expect_read(12'h7FC, 32'd0, 32'hFFFF_FFFF, "reserved 0x7FC");
    expect_write(STATUS, 32'hFFFF_FFFF, OKAY, what);
    expect_read(STATUS, 32'd1, 32'h7, "STATUS after a write");
    expect_write(ACCEPTED, 32'h55, OKAY, what);
    expect_write(OUTPUT, 32'h55, OKAY, what);
    expect_read(ACCEPTED, 32'd0, 32'hFFFF_FFFF, "ACCEPTED after a write");
    expect_read(OUTPUT, 32'd0, 32'hFFFF_FFFF, "OUTPUT after a write");

    // sizes other than a word
    for (int size = 0; size < size_codes; size++) begin
      if (size == 2) continue;
      id = ahb_push(1'b1, CTRL, 32'd1, 3'(size));
      ahb_wait(id, status, data);
      if (status != ERROR) fail($sformatf("CTRL write of size %0d gave %s", size, status_name(status)));
      expect_error_read(SHIFT, 3'(size), "SHIFT read of another size");
      id = ahb_push(1'b1, weight_address(3, 7), 32'd1, 3'(size));
      ahb_wait(id, status, data);
      if (status != ERROR) fail($sformatf("weight write of size %0d gave %s", size, status_name(status)));
    end
    expect_read(CTRL, 32'd0, 32'h1, "CTRL after refused writes");

    // a transfer for another subordinate
    void'(ahb_push(1'b1, CTRL, 32'd1, 3'b010, 1'b0));
    expect_read(CTRL, 32'd0, 32'h1, "CTRL after a transfer without hsel");

    // unaligned transfers of every class, each of 01, 10 and 11 in reads and in writes
    for (int index = 0; index < unaligned_targets; index++) begin
      ahb_read(unaligned_target(index), data, status);
      expect_unaligned(1'b0, unaligned_target(index) | 12'(1 + index % 3), 32'd0, ERROR, "unaligned read");
      expect_unaligned(1'b1, unaligned_target(index) | 12'(1 + (index + 1) % 3), ~data, ERROR, "unaligned write");
    end
    expect_read(CTRL, 32'd0, 32'h1, "CTRL after unaligned writes");
    expect_read(SHIFT, 32'h0005_0301, 32'h001F_0F0F, "SHIFT after unaligned writes");
    expect_read(MASK, 32'h6, 32'hF, "MASK after unaligned writes");

    // unaligned parts leave the staging register alone, and an unaligned part 7 commits nothing
    read_word(5, old_word, what);
    new_word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int part = 0; part < parts_per_word - 1; part++)
      expect_write(weight_address(5, part), new_word[32*part +: 32], OKAY, what);
    for (int part = 0; part < parts_per_word - 1; part++)
      expect_write(weight_address(5, part) | 12'(1 + part % 3), ~new_word[32*part +: 32], ERROR, "unaligned weight part");
    expect_write(weight_address(5, 7) | 12'h1, new_word[255:224], ERROR, "unaligned part-7 write");
    read_back_word(old_word, 5, "word after an unaligned part-7 write");
    expect_write(weight_address(5, 7), new_word[255:224], OKAY, what);
    read_back_word(new_word, 5, "word after the aligned part-7 write");

    // enabled: shifts, mask and weights are locked
    expect_write(SHIFT, 32'h0001_0203, OKAY, what);
    expect_write(MASK, 32'hF, OKAY, what);
    shift_value = 32'h0001_0203;
    mask_value = 32'hF;
    if (loaded_set < 0) load_weights(SET_MAIN, 1'b0);
    expect_write(CTRL, 32'd1, OKAY, what);
    enabled = 1'b1;
    expect_read(CTRL, 32'd1, 32'h1, "CTRL enabled");
    for (int polls = 0; polls < poll_limit; polls++) begin
      ahb_read(STATUS, data, status);
      if (data[1]) break;
    end
    if (data[2:0] != 3'b010) fail($sformatf("STATUS while running reads %08x", data));
    expect_unaligned(1'b1, CTRL | 12'h2, 32'd0, ERROR, "unaligned disable");
    expect_write(SHIFT, 32'h0000_0F0F, ERROR, "SHIFT write while enabled");
    expect_write(MASK, 32'h1, ERROR, "MASK write while enabled");
    expect_read(SHIFT, 32'h0001_0203, 32'h001F_0F0F, "SHIFT after a refused write");
    expect_read(MASK, 32'hF, 32'hF, "MASK after a refused write");
    expect_write(weight_address(9, 0), 32'h1, ERROR, "weight write while enabled");
    expect_write(weight_address(9, 7), 32'h1, ERROR, "weight commit while enabled");
    expect_error_read(weight_address(9, 2), 3'b010, "weight read while enabled");
    expect_read(ACCEPTED, 32'd0, 32'hFFFF_FFFF, "ACCEPTED while enabled");

    // right after the disable, the drain is still reported
    id = ahb_push(1'b1, CTRL, 32'd0);
    void'(ahb_push(1'b1, SHIFT, 32'h0000_0101));
    ahb_wait(id + 1, status, data);
    if (status != ERROR) fail("SHIFT write right after the disable was not refused");
    enabled = 1'b0;
    wait_idle(what);
    expect_read(SHIFT, 32'h0001_0203, 32'h001F_0F0F, "SHIFT after the refused write");
    read_back_word(weight_word(loaded_set, 9), 9, "weight word after refused writes");
  endtask

  // unaligned transfers that the case file puts ahead of a segment
  task automatic host_step(input int segment);
    bit first;
    first = 1'b1;
    for (int index = 0; index < host_total; index++) begin
      if (host_field(index, 0) != segment) continue;

      // a counter or weight read must not meet the end of the initial clear
      if (first && !enabled) wait_idle("host transfers");
      first = 1'b0;
      expect_unaligned(1'(host_field(index, 2)), 12'(host_field(index, 1)), 32'(host_field(index, 3)),
                       host_field(index, 5) != 0 ? ERROR : OKAY, $sformatf("%s host transfer %0d", test_name, index),
                       3'(host_field(index, 4)));
    end
  endtask

  // weights run, one step before each segment
  task automatic weights_step(input int segment);
    string what;
    what = "weights";
    if (segment == 0) begin
      wait_idle(what);
      for (int size = 0; size < size_codes / 2; size++)
        if (size != 2) expect_error_read(weight_address(1, 1), 3'(size), "weight read of another size");
    end

    // enabled: every weight access is refused
    if (segment == 1) begin
      expect_write(weight_address(4, 0), 32'hFFFF_FFFF, ERROR, "weight write while enabled");
      expect_write(weight_address(4, 7), 32'hFFFF_FFFF, ERROR, "weight commit while enabled");
      expect_error_read(weight_address(4, 3), 3'b010, "weight read while enabled");
    end

    // lone eighth part commits the staging register, which still holds word 63
    if (segment == 3) begin
      disable_engine(what);
      expect_write(weight_address(LONE_WORD, 7), LONE_DATA, OKAY, "lone eighth-part write");
      read_back_word(weight_word(5, LONE_WORD), LONE_WORD, "word after the lone write");
      read_back_word(weight_word(SET_WIDE, 63), 63, "word 63 after the lone write");
    end

    // full read-back after the first and the last load
    if (segment == 1 || segment == segment_total) begin
      disable_engine(what);
      for (int word = 0; word < weight_words; word++)
        read_back_word(weight_word(SET_MAIN, word), word, "read-back of a full load");
    end
  endtask

  // compute reset run
  task automatic reset_compute_checks();
    int status;
    logic [31:0] data;
    int ids [0:2];
    string what;
    what = "compute reset";
    disable_engine(what);

    // accesses while the compute domain is held in reset
    compute_reset_low();
    #60;
    expect_read(STATUS, 32'd4, 32'h4, "STATUS in compute reset");
    expect_error_read(ACCEPTED, 3'b010, "counter read in compute reset");
    expect_error_read(weight_address(2, 2), 3'b010, "weight read in compute reset");
    expect_write(weight_address(2, 7), 32'h0, ERROR, "weight commit in compute reset");
    expect_write(CTRL, 32'd1, OKAY, "enable in compute reset");
    enabled = 1'b1;
    #40;

    // accesses in the first cycle after the reset ends
    @(posedge hclk);
    #0.6;
    compute_reset_high();
    after_compute_reset();
    ids[0] = ahb_push(1'b0, ACCEPTED, 32'd0);
    ids[1] = ahb_push(1'b0, STATUS, 32'd0);
    ids[2] = ahb_push(1'b0, OUTPUT, 32'd0);
    for (int index = 0; index < transfer_kinds; index++) begin
      ahb_wait(ids[index], status, data);
      if (index != 1 && status == OKAY && data != 0) fail($sformatf("counter read right after compute reset gave %0d", data));
      if (index == 1 && status != OKAY) fail("STATUS read right after compute reset refused");
    end
    wait_outputs(what);
    disable_engine(what);
    expect_read(weight_address(2, 7), weight_word(loaded_set, 2)[255:224], 32'hFFFF_FFFF, "word 2 after a refused commit");
  endtask

  // fabric reset run
  task automatic first_cycle_unaligned(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                       input logic [31:0] expected, input logic [31:0] mask, input string what);
    int id;
    int status;
    logic [31:0] unused;
    @(posedge hclk);
    #0.4;
    fabric_reset_low();
    id = ahb_push(write, addr, data);
    #(RESET_MIN_NS);
    fabric_reset_high();
    after_fabric_reset();
    ahb_wait(id, status, unused);
    if (status != ERROR) fail($sformatf("%s gave %s", what, status_name(status)));
    expect_read({addr[11:2], 2'b00}, expected, mask, what);
  endtask

  task automatic reset_fabric_checks();
    int status;
    logic [31:0] data;
    int id;
    string what;
    what = "fabric reset";

    // A second fabric reset comes while the write of the first cycle after the first one is held,
    // so that the held transfer meets a reset that lasts far longer than a hold may. The write is
    // abandoned, and hreadyout must be 1 again from the fifth cycle of the second reset.
    @(posedge hclk);
    #0.4;
    fabric_reset_low();
    id = ahb_push(1'b1, MASK, 32'd5);
    #(RESET_MIN_NS);
    fabric_reset_high();
    repeat (2) @(posedge hclk);
    #0.4;
    fabric_reset_low();
    #(RESET_MIN_NS);
    fabric_reset_high();
    after_fabric_reset();
    ahb_wait(id, status, data);
    if (status != ABORTED) fail($sformatf("write held into a second fabric reset ended with %s", status_name(status)));
    expect_read(MASK, 32'hF, 32'hF, "MASK after a reset that cut a held write");

    // Unaligned transfers in the first hclk cycle after the reset are held and then refused. Only
    // CTRL is written there, because SHIFT and MASK writes are refused until the status settles.
    first_cycle_unaligned(1'b1, CTRL | 12'h2, 32'd1, 32'd0, 32'h1, "unaligned CTRL write in the first cycle after fabric reset");
    first_cycle_unaligned(1'b1, CTRL | 12'h1, 32'd1, 32'd0, 32'h1, "unaligned CTRL write in the first cycle after fabric reset");
    first_cycle_unaligned(1'b0, ID | 12'h3, 32'd0, ID_VALUE, 32'hFFFF_FFFF, "unaligned ID read in the first cycle after fabric reset");

    // enable written in the first hclk cycle after the reset ends
    @(posedge hclk);
    #0.4;
    fabric_reset_low();
    id = ahb_push(1'b1, CTRL, 32'd1);
    #(RESET_MIN_NS);
    fabric_reset_high();
    after_fabric_reset();
    ahb_wait(id, status, data);
    if (status != OKAY) fail($sformatf("CTRL write in the first cycle after fabric reset gave %s", status_name(status)));
    expect_read(CTRL, 32'd1, 32'h1, "CTRL written in the first cycle after fabric reset");
    enabled = 1'b1;
    for (int polls = 0; polls < poll_limit; polls++) begin
      ahb_read(STATUS, data, status);
      if (data[1]) break;
    end
    if (!data[1]) fail("engine never ran after the enable in the first fabric cycle");
  endtask

  // resets of one or both domains at the minimum length during each kind of transfer
  task automatic reset_transfer_series(input int first_which, input int last_which, input int steps,
                                       input real first_ns, input real step_ns);
    for (int index = 0; index < 4; index++) outcome_count[index] = 0;
    disable_engine("reset series");
    for (int which = first_which; which <= last_which; which++)
      for (int kind = 0; kind < transfer_kinds; kind++)
        for (int step = 0; step < steps; step++)
          reset_in_transfer(kind, which[0], which[1], first_ns + step_ns * step + 0.29 * kind,
                            (10 + step + steps * kind + 3 * which) % weight_words);
    $display("cover resets in transfers: %0d OKAY, %0d ERROR, %0d aborted; commits %0d kept, %0d written",
             outcome_count[OKAY], outcome_count[ERROR], outcome_count[ABORTED], commit_old, commit_new);
  endtask

  // drain race run
  // A group of the case file holds one segment for each count of its offered points that the port
  // can take before the drain closes it, so the drain is judged by the segment of the count seen.
  // The stream starts one clk cycle later at each step, against a disable write or fabric reset
  // at a fixed hclk edge, so that the enable falls at every offset of the stream.
  int race_steps = 8;
  int race_settle = 64;

  // each step counts from the counters that the step before left, so that a fault shows once
  task automatic take_counters(input string what);
    int status;
    logic [31:0] data [0:3];
    ahb_read(ACCEPTED, data[0], status);
    if (status == OKAY) ahb_read(MASKED, data[1], status);
    if (status == OKAY) ahb_read(LATE, data[2], status);
    if (status == OKAY) ahb_read(OUTPUT, data[3], status);
    if (status != OKAY) fail({what, ": counter read refused"});
    expect_accepted = data[0];
    expect_masked = data[1];
    expect_late = data[2];
    expect_output = data[3];
  endtask

  task automatic drain_race_group(input int group);
    int prefix;
    int offered;
    int leaving;
    int longest;
    int chosen;
    int taken;
    int closed_for;
    int waited;
    int seen [0:255];
    logic [79:0] sample;
    string kind;
    string what;
    string line;
    prefix = field(group, 9) & 16'hFFFF;
    offered = field(group, 9) >> 16;
    leaving = field(group, 10);
    longest = group + offered;
    sample = points_mem[field(longest, 0) + prefix];
    if (sample[65]) kind = "late points";
    else kind = "points of the open pair";
    if (sample[79:72] == 0) kind = {kind, " every cycle"};
    else kind = {kind, " every other cycle"};
    for (int count = 0; count <= offered; count++) seen[count] = 0;

    for (int step = 0; step < race_steps; step++) begin
      what = $sformatf("drain_race %s, %s, step %0d", drain_cause, kind, step);
      configure(longest, what);
      take_counters(what);

      // pairs c and c + 2 closed, pair c out
      start_points(field(longest, 0), prefix);
      wait_points_accepted(what);
      expect_index = field(group, 2);
      expect_end = expect_index + leaving;
      wait_outputs(what);

      // the output is held until the count of points taken is known
      set_ready_mode(READY_HELD);
      align_fabric_phase();
      fork
        begin
          #(0.1 + step * period_ns);
          start_points(field(longest, 0) + prefix, offered);
        end
        begin
          #(0.1 + 3 * 2.5);
          if (drain_cause == "reset") begin
            fabric_reset_low();
            #(RESET_MIN_NS);
            fabric_reset_high();
            after_fabric_reset();
          end else begin
            expect_write(CTRL, 32'd0, OKAY, what);
            enabled = 1'b0;
          end
        end
      join

      closed_for = 0;
      waited = 0;
      while (closed_for < race_settle) begin
        @(posedge clk);
        closed_for = s_axis_tready ? 0 : closed_for + 1;
        waited++;
        if (waited > 5000) begin
          fail({what, ": s_axis_tready never stayed low after the drain began"});
          $display("BENCH FAIL");
          $finish;
        end
      end
      taken = segment_accepted;
      send_abort = 1'b1;
      repeat (2) @(posedge clk);
      send_end = send_next;
      send_abort = 1'b0;

      chosen = group + taken;
      if (taken >= offered || field(chosen, 1) != prefix + taken) begin
        fail($sformatf("%s: no segment for %0d of %0d offered points taken", what, taken, offered));
        $display("BENCH FAIL");
        $finish;
      end
      seen[taken]++;
      expect_index = field(chosen, 2) + leaving;
      expect_end = field(chosen, 2) + field(chosen, 3);
      set_ready_mode(READY_ALWAYS);
      wait_outputs(what);
      wait_idle(what);
      repeat (race_settle) @(posedge clk);
      expect_accepted += prefix + taken;
      expect_masked += field(chosen, 11);
      expect_late += field(chosen, 12);
      expect_output += field(chosen, 3) / 4;
      check_counters($sformatf("%s, %0d points taken,", what, taken));
    end

    line = "";
    for (int count = 0; count <= offered; count++)
      if (seen[count] != 0) line = {line, $sformatf(" %0d:%0d", count, seen[count])};
    $display("cover drain_race %s, %s: points taken (count:steps)%s", drain_cause, kind, line);
  endtask

  task automatic drain_race_run();
    int group;
    if (drain_cause != "write" && drain_cause != "reset") fail({"unknown drain cause ", drain_cause});
    group = 0;
    while (group < segment_total) begin
      if (field(group, 8) != ACTION_DRAIN_RACE) begin
        fail($sformatf("drain_race: segment %0d is not a drain race group", group));
        return;
      end
      drain_race_group(group);
      group += (field(group, 9) >> 16) + 1;
    end

    // every step accounts for the beats of its own segment, and the other segments stay unused
    expect_index = beat_total;
    expect_end = beat_total;
  endtask

  // background status traffic during random segments
  bit background = 1'b0;

  initial begin : status_traffic
    int status;
    logic [31:0] data;
    logic [31:0] previous;
    previous = 32'd0;
    forever begin
      @(posedge hclk);
      if (background && hresetn) begin
        ahb_read(ACCEPTED, data, status);
        if (status == OKAY && background) begin
          if (data < previous && data != 0) fail($sformatf("ACCEPTED went back from %0d to %0d", previous, data));
          previous = data;
        end
        ahb_read(STATUS, data, status);
        repeat ($urandom_range(5, 60)) @(posedge hclk);
      end else begin
        previous = 32'd0;
      end
    end
  end

  // binned points that met an earlier binned point of the same bank word within seven cycles
  task automatic report_word_distances();
    int histogram [0:7];
    logic [79:0] point;
    logic [79:0] other;
    longint distance;
    string line;
    for (int d = 0; d < 8; d++) histogram[d] = 0;
    for (int index = 0; index < send_end; index++) begin
      point = points_mem[index];
      if (point[66:65] != 0) continue;
      for (int back = 1; back <= 16 && back <= index; back++) begin
        other = points_mem[index - back];
        if (other[66:65] != 0 || {other[30:24], other[36:33]} != {point[30:24], point[36:33]}) continue;
        distance = accept_cycles[index] - accept_cycles[index - back];
        if (distance >= 1 && distance <= 7) histogram[distance]++;
        break;
      end
    end
    line = "";
    for (int d = 1; d < 8; d++) line = {line, $sformatf(" %0d:%0d", d, histogram[d])};
    $display("cover same-word distance in cycles (distance:count)%s", line);
  endtask

  // workload figure
  task automatic report_workload();
    longint span;
    longint intervals;
    int first;
    int last;
    int start_point;
    real mean;
    span = 0;
    intervals = 0;
    start_point = 0;
    for (int segment = 0; segment < segment_total; segment++) begin
      first = start_point + 16;
      last = start_point + field(segment, 3) / 4 - 16;
      if (last > first) begin
        span += point_cycles[last] - point_cycles[first];
        intervals += last - first;
      end
      start_point += field(segment, 3) / 4;
    end
    if (intervals == 0) begin
      fail("workload: no steady-state interval to measure");
      return;
    end
    mean = real'(span) / real'(intervals);
    $display("FIGURE cycles_per_point %0.2f", mean);
    $display("FIGURE output_points %0d", output_points);
    if (mean > 48.0) $display("NOTE cycles_per_point %0.2f is above the 48-cycle goal", mean);
  endtask

  // watchdog
  initial begin : watchdog
    #3ms;
    $display("ERROR: watchdog expired in run %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // resets from the start state that the simulator gives every flop and memory
  // Orders: both resets together, the fabric reset and then the compute reset alone, or the compute
  // reset and then the fabric reset alone. Each pulse lasts the minimum length. Points wait at the
  // port from the first cycle after the compute reset, and the fabric takes a transfer in its first
  // cycle after each reset that leaves both domains known.
  task automatic first_fabric_reads(input string what);
    int ids [0:2];
    int status;
    logic [31:0] data;
    ids[0] = ahb_push(1'b0, CTRL, 32'd0);
    ids[1] = ahb_push(1'b0, MASK, 32'd0);
    ids[2] = ahb_push(1'b0, STATUS, 32'd0);
    fabric_reset_high();
    after_fabric_reset();
    ahb_wait(ids[0], status, data);
    if (status != OKAY || data[0] !== 1'b0) fail($sformatf("%s: CTRL read in the first cycle gave %s %08x", what, status_name(status), data));
    ahb_wait(ids[1], status, data);
    if (status != OKAY || data[3:0] !== 4'hF) fail($sformatf("%s: MASK read in the first cycle gave %s %08x", what, status_name(status), data));
    ahb_wait(ids[2], status, data);
    if (status != OKAY) fail($sformatf("%s: STATUS read in the first cycle gave %s", what, status_name(status)));
  endtask

  task automatic first_compute_cycle(input string what);
    int id;
    int status;
    logic [31:0] data;
    start_points(field(0, 0), field(0, 1));
    @(posedge hclk);
    #0.6;
    compute_reset_high();
    after_compute_reset();
    id = ahb_push(1'b0, ACCEPTED, 32'd0);
    ahb_wait(id, status, data);
    if (status == OKAY && data != 0) fail($sformatf("%s: counter read in the first cycle gave %0d", what, data));
    if (status != OKAY && status != ERROR) fail($sformatf("%s: counter read in the first cycle gave %s", what, status_name(status)));
  endtask

  task automatic random_start_resets();
    string what;
    what = {"random start, ", start_order};
    compute_fall_cycle = 0;
    fabric_fall_hcycle = 0;

    // the ports fall before the first clock edge, so that the asynchronous clear of the reset
    // synchronizers acts at once, as a level held low from power-up does
    rst_n = 1'b1;
    hresetn = 1'b1;
    #0.0005;
    if (start_order != "fabric_compute") rst_n = 1'b0;
    if (start_order != "compute_fabric") hresetn = 1'b0;

    if (start_order == "both") begin
      #(RESET_MIN_NS);
      start_points(field(0, 0), field(0, 1));
      compute_reset_high();
      after_compute_reset();
      first_fabric_reads(what);
    end else if (start_order == "fabric_compute") begin
      compute_known = 1'b0;
      #(RESET_MIN_NS);
      first_fabric_reads(what);
      #($urandom_range(100, 300));
      compute_reset_low();
      #(RESET_MIN_NS);
      first_compute_cycle(what);
    end else if (start_order == "compute_fabric") begin
      fabric_known = 1'b0;
      #(RESET_MIN_NS);
      start_points(field(0, 0), field(0, 1));
      compute_reset_high();
      after_compute_reset();
      #($urandom_range(60, 120));
      @(posedge hclk);
      #0.4;
      fabric_reset_low();
      #(RESET_MIN_NS);
      first_fabric_reads(what);
    end else begin
      fail({"unknown start order ", start_order});
    end
    just_reset = 1'b1;
  endtask

  // main sequence
  initial begin : main_sequence
    string folder;
    logic [511:0] header;
    #0.002;
    folder = {case_root, "/", test_name, "/"};
    $readmemh({folder, "segments.hex"}, segments_mem);
    $readmemh({folder, "points.hex"}, points_mem);
    $readmemh({folder, "beats.hex"}, beats_mem);
    $readmemh({case_root, "/weights.hex"}, weights_mem);
    $readmemh({folder, "host.hex"}, host_mem);
    header = segments_mem[0];
    if (header[127:96] !== 32'h5046_4531 || host_mem[0][127:96] !== 32'h5046_4531) begin
      $display("ERROR: no case files for run %s under %s", test_name, folder);
      $display("BENCH FAIL");
      $finish;
    end
    segment_total = int'(header[31:0]);
    point_total = int'(header[63:32]);
    beat_total = int'(header[95:64]);
    host_total = int'(host_mem[0][31:0]);
    $display("run %s seed %0d: clk %0.3f ns, hclk 2.5 ns at +%0.3f ns, %0d segments, %0d points, %0d beats",
             test_name, seed, period_ns, hclk_phase_ns, segment_total, point_total, beat_total);

    // both domains start in reset from whatever state the registers hold
    if (start_order != "") begin
      random_start_resets();
    end else begin
      compute_fall_cycle = 0;
      fabric_fall_hcycle = 0;
      #40;
      if ($urandom_range(0, 1)) begin
        compute_reset_high();
        #($urandom_range(100, 3000) / 1000.0);
        fabric_reset_high();
      end else begin
        fabric_reset_high();
        #($urandom_range(100, 3000) / 1000.0);
        compute_reset_high();
      end
      just_reset = 1'b0;
    end

    if (test_name == "drain_race") drain_race_run();

    // each special check runs before the segment that verifies features after it
    for (int segment = 0; segment < segment_total && test_name != "drain_race"; segment++) begin
      if (test_name == "csr" && segment == 0) csr_checks();
      if (test_name == "weights") weights_step(segment);
      if (test_name == "reset_compute" && segment == segment_total - 1) begin
        reset_transfer_series(1, 1, transfer_repeats, 0.9, 8.3);
        reset_compute_checks();
      end
      if (test_name == "reset_fabric" && segment == 3) begin
        reset_transfer_series(2, 2, transfer_repeats, 0.7, 8.9);
        reset_fabric_checks();
      end
      if (test_name == "reset_both" && segment == 3) reset_transfer_series(1, 3, sweep_steps, 0.0, 1.37);
      host_step(segment);
      background = test_name == "random";
      run_segment(segment);
      background = 1'b0;
      if (test_name == "random") repeat (80) @(posedge hclk);
    end
    if (test_name == "weights") weights_step(segment_total);
    if (test_name == "depth") report_word_distances();
    if (test_name == "window") begin
      $display("cover closing point held (cycles:cases) 0:%0d 1:%0d 2:%0d 3:%0d", hold_count[0], hold_count[1],
               hold_count[2], hold_count[3]);
      $display("cover pair after pending ahead of the closing point (cases) %0d", pending_count);
    end
    if (test_name == "workload") begin
      wait_outputs(test_name);
      check_counters(test_name);
      report_workload();
    end

    wait_outputs(test_name);
    repeat (50) @(posedge clk);
    if (expect_index != expect_end || expect_end != beat_total)
      fail($sformatf("%0d of %0d beats accounted for at the end", expect_index, beat_total));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
