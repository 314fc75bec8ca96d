`timescale 1ns/1ps

module vdsp_tb;
  import vdsp_tb_pkg::*;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         bundle_valid;
  logic [191:0] bundle_data;
  wire          bundle_ready;
  logic         s_axis_tvalid;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tlast;
  wire          s_axis_tready;
  wire          m_axis_tvalid;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tlast;
  logic         m_axis_tready;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [31:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  wire          hready;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  vdsp_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bundle_valid  (bundle_valid),
    .bundle_data   (bundle_data),
    .bundle_ready  (bundle_ready),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string     test_name;
  int        seed;
  int        errors;
  int        cycle;
  int        max_cycles;
  real       period;
  real       hperiod;
  longint    random_state;
  vdsp_model model;
  real       hclk_start;
  int        beats_total;
  int        bus_transfers;
  int        bus_errors;
  int        core_resets;
  int        bus_resets;

  // Own generator, so that a run repeats whatever the simulator does with $urandom.
  function automatic int unsigned rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int rand_below(int n);
    return int'(rand32() % n);
  endfunction

  function automatic logic [31:0] rand_word();
    return rand32();
  endfunction

  function automatic beat_t rand_beat();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20)
      finish_run();
  endfunction

  function automatic void finish_run();
    $display("bundles %0d, input beats %0d, output beats %0d, bus transfers %0d with %0d ERROR, core resets %0d, bus resets %0d",
             model.accepted, beats_total, out_beats, bus_transfers, bus_errors, core_resets, bus_resets);
    if (errors == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
      $error("bench failed");
    end
    $finish;
  endfunction

  // CLOCKS
  // hclk runs a few tenths of a percent off twice the core period, so the phase sweeps through the run.
  initial begin
    clk = 0;
    wait (period > 0.0);
    #(1.0);
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 0;
    wait (hperiod > 0.0);
    #(1.0 + hclk_start);
    forever begin
      #(hperiod / 2.0);
      hclk = ~hclk;
    end
  end

  // BUNDLE DRIVER
  bundle_t bundle_queue[$];
  int      bundle_gap[$];
  int      bundle_tag[$];
  bit      bundle_offered;
  bit      bundle_taken;
  bundle_t bundle_current;
  int      bundle_current_tag;
  int      next_tag;
  int      tag_edge[int];

  function automatic int queue_bundle(bundle_t data, int gap = 0);
    bundle_queue.push_back(data);
    bundle_gap.push_back(gap);
    bundle_tag.push_back(next_tag);
    next_tag++;
    return next_tag - 1;
  endfunction

  function automatic void flush_bundles();
    bundle_queue.delete();
    bundle_gap.delete();
    bundle_tag.delete();
  endfunction

  // STREAM DRIVERS
  beat_t in_queue[$];
  bit    in_queue_last[$];
  int    in_queue_gap[$];
  bit    in_offered;
  bit    in_taken;
  beat_t in_current;
  bit    in_current_last;
  int    in_queue_position;           // frame position of the next queued beat

  int    out_mode;                    // 0 always ready, 1 random gaps, 2 held low
  int    out_gap_left;

  function automatic void queue_beat(beat_t data, bit last, int gap = 0);
    in_queue.push_back(data);
    in_queue_last.push_back(last);
    in_queue_gap.push_back(gap);
  endfunction

  function automatic void queue_frame_beat(beat_t data, int gap = 0);
    bit last;
    last = (in_queue_position == frame_beats);
    in_queue_position = last ? 0 : in_queue_position + 1;
    queue_beat(data, last, gap);
  endfunction

  function automatic void flush_beats();
    in_queue.delete();
    in_queue_last.delete();
    in_queue_gap.delete();
    in_queue_position = 0;
  endfunction

  // SCOREBOARD STATE
  beat_t reference_beats[$];          // expected beats from a reference file
  string reference_name;
  bit    model_checks;
  int    out_beats;
  int    out_position;
  int    in_position;
  bit    in_position_known;
  int    frame_beats;
  bit    tlast_error_expected;
  int    beats_accepted;
  int    sin_accepted;
  int    sout_accepted;
  bit    last_sin_next;
  bit    last_sout_next;
  bit    hold_sin[2];                 // stream hold conditions after the last two edges
  bit    hold_sout[2];
  int    in_level[2];
  bit    m_valid_before;
  bit    m_ready_before;
  beat_t m_data_before;
  bit    m_last_before;
  int    m_first_seen;
  bit    lanes_probe;
  int    vmul_edge;
  int    last_in_edge;
  bundle_t last_bundle;
  int    last_accept_edge;

  // Transform bookkeeping
  bit      fft_running;
  int      fft_start_edge;
  int      fft_count;
  int      fft_previous_edge;
  int      fft_end_edge;
  bit      fft_dense;
  int      fft_cycles;
  realtime fft_start_time;
  realtime fft_end_time;

  // Butterfly issue schedule of the running transform
  bit      issue_active;              // butterflies are left to issue
  int      issue_stage;
  int      issue_count[2];            // butterflies issued per half in the stage
  int      issue_barrier_end;         // first edge at which the stage may issue
  int      issue_half[int];           // half of the butterfly with WB accepted at an edge
  int      hinted_misses_seen;

  // Reset bookkeeping
  bit      core_in_reset;
  int      rise_edges;
  int      core_out_edge;
  realtime core_fall_time;
  realtime core_out_time;
  int      bus_low_samples;
  realtime bus_fall_time;

  // Bus master state
  vdsp_bus_item bus_queue[$];
  vdsp_bus_item bus_address;
  vdsp_bus_item bus_data;
  bit           bus_owner_dut;
  bit           other_ready;
  int           other_wait_left;
  bit           bus_probe_in_reset;   // offer a write to CONFIG while hresetn is low
  logic [31:0]  config_expect;
  logic [31:0]  frame_expect;

  // CORE DOMAIN
  task automatic core_drive();
    if (bundle_taken) begin
      bundle_offered = 0;
      bundle_taken = 0;
    end
    if (!bundle_offered && bundle_queue.size() > 0) begin
      if (bundle_gap[0] > 0) begin
        bundle_gap[0]--;
      end else begin
        bundle_current = bundle_queue.pop_front();
        bundle_current_tag = bundle_tag.pop_front();
        void'(bundle_gap.pop_front());
        bundle_offered = 1;
      end
    end
    bundle_valid = bundle_offered;
    bundle_data = bundle_offered ? bundle_current : {rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};

    if (in_taken) begin
      in_offered = 0;
      in_taken = 0;
    end
    if (!in_offered && in_queue.size() > 0) begin
      if (in_queue_gap[0] > 0) begin
        in_queue_gap[0]--;
      end else begin
        in_current = in_queue.pop_front();
        in_current_last = in_queue_last.pop_front();
        void'(in_queue_gap.pop_front());
        in_offered = 1;
      end
    end
    s_axis_tvalid = in_offered;
    s_axis_tdata = in_offered ? in_current : rand_beat();
    s_axis_tlast = in_offered ? in_current_last : rand32() & 1;

    case (out_mode)
      0: m_axis_tready = 1;
      1: begin
        if (out_gap_left > 0) begin
          out_gap_left--;
          m_axis_tready = 0;
        end else if (rand_below(6) == 0) begin
          out_gap_left = rand_below(16);
          m_axis_tready = 0;
        end else begin
          m_axis_tready = 1;
        end
      end
      default: m_axis_tready = 0;
    endcase
  endtask

  function automatic bit collision_near(int t);
    for (int tc = t - 5; tc <= t + 2; tc++)
      if (model.collision(tc))
        return 1;
    for (int tc = t - 3; tc <= t; tc++)
      if (model.buffer_waiting(tc))
        return 1;
    return 0;
  endfunction

  // TRANSFORM ISSUE SCHEDULE
  // A half is open at edge t when it has butterflies left and the writeback at the read
  // edge t + 3 (of the butterfly accepted at t - 7) does not use it.
  function automatic bit half_open(int h, int t);
    return issue_count[h] < 256 && !(issue_half.exists(t - 7) && issue_half[t - 7] == h);
  endfunction

  function automatic bit issue_blocked(int t);
    return issue_active && (t < issue_barrier_end || (!half_open(0, t) && !half_open(1, t)));
  endfunction

  function automatic void issue_butterfly(int t, bit writeback);
    int h;
    if (half_open(0, t) && half_open(1, t))
      h = (issue_count[1] < issue_count[0]) ? 1 : 0;
    else if (half_open(0, t))
      h = 0;
    else if (half_open(1, t))
      h = 1;
    else
      h = (issue_count[0] >= 256) ? 1 : 0;
    issue_count[h]++;
    if (writeback)
      issue_half[t] = h;
    if (issue_half.exists(t - 8))
      issue_half.delete(t - 8);
    if (issue_count[0] == 256 && issue_count[1] == 256) begin
      if (issue_stage == 5) begin
        issue_active = 0;
      end else begin
        issue_stage++;
        issue_count = '{0, 0};
        issue_barrier_end = t + 8;
      end
    end
  endfunction

  function automatic void core_reset_seen();
    model.reset_core();
    if (fft_running || cycle <= fft_end_edge)
      model.forget_memory();
    fft_running = 0;
    fft_end_edge = -100;
    issue_active = 0;
    issue_half.delete();
    beats_accepted = 0;
    sin_accepted = 0;
    sout_accepted = 0;
    last_sin_next = 0;
    last_sout_next = 0;
    hold_sin = '{0, 0};
    hold_sout = '{0, 0};
    in_level = '{0, 0};
    out_position = 0;
    in_position = 0;
    in_position_known = 1;
    frame_beats = 511;
    tlast_error_expected = 0;
    m_valid_before = 0;
    vmul_edge = -100;
    config_expect = 0;
    frame_expect = 511;
  endfunction

  task automatic core_sample();
    int  t;
    bit  take_bundle;
    bit  take_in;
    bit  take_out;
    bit  other_low;
    bit  allowed_low;

    t = cycle + 1;

    // core reset
    if (!rst_n) begin
      if (!core_in_reset)
        core_reset_seen();
      core_in_reset = 1;
      rise_edges = 0;
      if (bundle_ready || s_axis_tready || m_axis_tvalid)
        fail($sformatf("handshake output high while rst_n is low (ready %b, tready %b, tvalid %b)",
                       bundle_ready, s_axis_tready, m_axis_tvalid));
      cycle = t;
      return;
    end
    if (core_in_reset) begin
      if (bundle_ready || s_axis_tready || m_axis_tvalid)
        fail($sformatf("handshake output high at edge %0d after rst_n rose (ready %b, tready %b, tvalid %b)",
                       rise_edges + 1, bundle_ready, s_axis_tready, m_axis_tvalid));
      rise_edges++;
      if (rise_edges == 2) begin
        core_in_reset = 0;
        core_out_edge = t;
        core_out_time = $realtime + 0.1 * period;
      end
      cycle = t;
      return;
    end

    take_bundle = bundle_valid && bundle_ready;
    take_in = s_axis_tvalid && s_axis_tready;
    take_out = m_axis_tvalid && m_axis_tready;

    // bundle_ready against the hold list
    other_low = lanes_probe || collision_near(t - 1) || hold_sin[0] || hold_sin[1] || hold_sout[0] || hold_sout[1]
                || (vmul_edge == t - 1);
    allowed_low = other_low || fft_running || (t - 1 <= fft_end_edge + 2);
    if (!bundle_ready && !allowed_low)
      fail($sformatf("bundle_ready low with no hold of the list (last bundle %h at edge %0d, input FIFO %0d, output FIFO %0d, bank reads %b, writes %b at edge %0d)",
                     last_bundle, last_accept_edge, model.in_fifo.size(), model.out_fifo.size(),
                     model.read_banks.exists(t - 1) ? model.read_banks[t - 1] : 8'h0,
                     model.write_banks.exists(t - 1) ? model.write_banks[t - 1] : 8'h0, t - 1));
    if (bundle_ready && model.lanes3 && vmul_edge == t - 1)
      fail("bundle_ready high in the cycle after a two-pass multiply");

    // holds that are exact in the specification
    if (bundle_ready && hold_sin[0])
      fail($sformatf("bundle_ready high after sin_next with %0d beats in the input FIFO and %0d SIN bundles to take them",
                     model.in_fifo.size(), model.pending(8, 1, t - 1)));
    if (bundle_ready && hold_sout[0])
      fail($sformatf("bundle_ready high after sout_next with %0d beats in the output FIFO and %0d SOUT bundles to push",
                     model.out_fifo.size(), model.pending(5, 0, t - 1)));
    if (bundle_ready && issue_blocked(t))
      fail($sformatf("bundle_ready high in stage %0d with butterflies %0d and %0d issued, but the next can't issue (barrier to edge %0d, writeback half %0d)",
                     issue_stage, issue_count[0], issue_count[1], issue_barrier_end,
                     issue_half.exists(t - 7) ? issue_half[t - 7] : -1));
    if (!bundle_ready && issue_active && !issue_blocked(t) && !other_low)
      fail($sformatf("bundle_ready low in stage %0d with butterflies %0d and %0d issued, although the next can issue",
                     issue_stage, issue_count[0], issue_count[1]));

    // input stream room
    if (!s_axis_tready && in_level[0] < 8 && in_level[1] < 8)
      fail($sformatf("s_axis_tready low with %0d beats in the input FIFO", in_level[0]));

    // output stream
    if (m_valid_before && !m_ready_before) begin
      if (!m_axis_tvalid || m_axis_tdata !== m_data_before || m_axis_tlast !== m_last_before)
        fail("m_axis beat changed or withdrawn before m_axis_tready");
    end
    if (m_axis_tvalid && !(m_valid_before && !m_ready_before))
      m_first_seen = t;
    if (take_out)
      check_out_beat(t);
    m_valid_before = m_axis_tvalid;
    m_ready_before = m_axis_tready;
    m_data_before = m_axis_tdata;
    m_last_before = m_axis_tlast;

    model.edge_step(t);
    if (model.hinted_misses != hinted_misses_seen) begin
      fail("SIN underrun or SOUT overrun although the bundle before it set the hint");
      hinted_misses_seen = model.hinted_misses;
    end

    if (take_bundle)
      bundle_accepted(t);

    if (take_in) begin
      bit expected_last;
      model.accept_beat(s_axis_tdata);
      beats_accepted++;
      beats_total++;
      expected_last = (in_position == frame_beats);
      if (in_position_known) begin
        if (s_axis_tlast != expected_last)
          tlast_error_expected = 1;
        if (s_axis_tlast)
          in_position = 0;
        else if (expected_last)
          in_position_known = 0;
        else
          in_position++;
      end else if (s_axis_tlast) begin
        in_position = 0;
        in_position_known = 1;
      end
      in_taken = 1;
      last_in_edge = t;
    end

    if (model.in_fifo.size() > 8)
      fail($sformatf("input FIFO took a beat beyond its 8 entries (%0d)", model.in_fifo.size()));

    hold_sin[1] = hold_sin[0];
    hold_sin[0] = last_sin_next && (model.in_fifo.size() - model.pending(8, 1, t) <= 0);
    hold_sout[1] = hold_sout[0];
    hold_sout[0] = last_sout_next && (model.out_fifo.size() + model.pending(5, 0, t) >= 8);
    in_level[1] = in_level[0];
    in_level[0] = model.in_fifo.size();
    cycle = t;
  endtask

  function automatic void bundle_accepted(int t);
    vdsp_flight fl;
    fl = model.accept(bundle_current, t);
    fl.sin_hinted = last_sin_next;
    fl.sout_hinted = last_sout_next;
    bundle_taken = 1;
    last_bundle = bundle_current;
    last_accept_edge = t;
    tag_edge[bundle_current_tag] = t;
    last_sin_next = fl.f.sin_next;
    last_sout_next = fl.f.sout_next;
    if (fl.f.ls1_op == LS1_SIN)
      sin_accepted++;
    if (fl.f.ls0_op == LS0_SOUT)
      sout_accepted++;
    if (fl.f.mul_op == MUL_VMUL || fl.f.mul_op == MUL_VMULC)
      vmul_edge = t;

    if (fl.f.ls0_op == LS0_FFT) begin
      if (fl.f.fft_start) begin
        fft_running = 1;
        fft_start_edge = t;
        fft_start_time = $realtime + 0.1 * period;
        fft_count = 0;
        issue_active = 1;
        issue_stage = 0;
        issue_count = '{0, 0};
        issue_barrier_end = t;
      end
      if (issue_active)
        issue_butterfly(t, fl.f.ls1_op == LS1_WB);
      if (fft_running) begin
        if (fft_count > 0 && fft_count % 512 == 0 && t - fft_previous_edge < 8)
          fail($sformatf("stage %0d started %0d edges after the last butterfly of stage %0d",
                         fft_count / 512, t - fft_previous_edge, fft_count / 512 - 1));
        if (fft_dense && fft_count % 512 != 0 && t - fft_previous_edge != 1)
          fail($sformatf("butterfly %0d of stage %0d held %0d cycles inside the stage",
                         fft_count % 512, fft_count / 512, t - fft_previous_edge - 1));
        fft_previous_edge = t;
        fft_count++;
        if (fft_count == FFT_BUNDLES) begin
          fft_running = 0;
          fft_end_edge = t + 10;
          fft_cycles = fft_end_edge - fft_start_edge;
          fft_end_time = fft_start_time + fft_cycles * period;
        end
      end
    end
  endfunction

  function automatic void check_out_beat(int t);
    vdsp_expected_beat expected;
    bit expected_last;

    out_beats++;
    expected_last = (out_position == frame_beats);
    out_position = expected_last ? 0 : out_position + 1;
    if (m_axis_tlast != expected_last)
      fail($sformatf("m_axis_tlast %b on output beat %0d, expected %b", m_axis_tlast, out_beats - 1, expected_last));

    if (model.out_fifo.size() == 0) begin
      fail($sformatf("m_axis beat %0d with no SOUT bundle to account for it", out_beats - 1));
    end else begin
      expected = model.out_fifo.pop_front();
      if (t < expected.e0 + 6 || m_first_seen < expected.e0 + 6)
        fail($sformatf("SOUT beat %0d of the bundle accepted at edge %0d shown at edge %0d, before E5",
                       expected.index, expected.e0, m_first_seen));
      if (model_checks)
        for (int i = 0; i < 4; i++)
          if (expected.known[i] && m_axis_tdata[32*i +: 32] !== expected.data[32*i +: 32])
            fail($sformatf("SOUT beat %0d (bundle at edge %0d) lane %0d: got %h, bench model %h",
                           expected.index, expected.e0, i, m_axis_tdata[32*i +: 32], expected.data[32*i +: 32]));
    end

    if (reference_beats.size() > 0) begin
      beat_t reference;
      reference = reference_beats.pop_front();
      if (m_axis_tdata !== reference)
        fail($sformatf("%s beat %0d: got %h, reference %h", reference_name, out_beats - 1, m_axis_tdata, reference));
    end
  endfunction

  initial begin : core_loop
    wait (period > 0.0);
    forever begin
      @(posedge clk);
      #(0.2 * period);
      core_drive();
      #(0.7 * period);
      core_sample();
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: run %s passed %0d cycles", test_name, max_cycles));
        $display("bundles queued %0d, offered %b, beats queued %0d, output beats %0d, bus queue %0d",
                 bundle_queue.size(), bundle_offered, in_queue.size(), out_beats, bus_queue.size());
        if (bus_data != null)
          $display("bus data phase %s %h, %0d wait states", bus_data.kind.name(), bus_data.addr, bus_data.wait_cycles);
        finish_run();
      end
    end
  end

  // BUS DOMAIN

  assign hready = bus_owner_dut ? hreadyout : other_ready;

  function automatic vdsp_bus_item bus_put(vdsp_bus_item::kind_t kind, logic [31:0] addr, logic [31:0] data = 0);
    vdsp_bus_item item = new(kind, addr, data);
    bus_queue.push_back(item);
    return item;
  endfunction

  function automatic vdsp_bus_item bus_write(logic [31:0] addr, logic [31:0] data);
    vdsp_bus_item item = bus_put(vdsp_bus_item::WRITE, addr, data);
    case (addr[10:0])
      11'h004: begin
        config_expect = data & 32'h7;
        model.config_fixed = data[0];
        model.config_shift = data[2:1];
      end
      11'h00C: begin
        frame_expect = data & 32'h1FF;
        frame_beats = data[8:0];
      end
      default: ;
    endcase
    return item;
  endfunction

  function automatic vdsp_bus_item bus_check(logic [31:0] addr, logic [31:0] expect_data, logic [31:0] mask = '1);
    vdsp_bus_item item = bus_put(vdsp_bus_item::READ, addr);
    item.check = 1;
    item.expect_data = expect_data;
    item.mask = mask;
    return item;
  endfunction

  task automatic bus_wait(vdsp_bus_item item);
    while (!item.done)
      @(posedge hclk);
  endtask

  task automatic bus_read(logic [31:0] addr, output logic [31:0] data, output bit error);
    vdsp_bus_item item = bus_put(vdsp_bus_item::READ, addr);
    bus_wait(item);
    data = item.data;
    error = item.resp_error;
  endtask

  task automatic bus_sync();
    while (bus_queue.size() > 0 || bus_address != null || bus_data != null)
      @(posedge hclk);
    @(posedge hclk);
  endtask

  function automatic vdsp_bus_item::expect_t response_for(realtime t);
    if (core_in_reset || !rst_n)
      return (t - core_fall_time >= 2.0 * hperiod) ? vdsp_bus_item::ERROR_ONLY : vdsp_bus_item::EITHER;
    // the release reaches the bus port through a synchronizer within four hclk cycles
    if (t - core_out_time < 4.0 * hperiod)
      return vdsp_bus_item::EITHER;
    return vdsp_bus_item::OKAY_ONLY;
  endfunction

  function automatic void bus_complete(vdsp_bus_item item);
    item.done = 1;
    item.done_time = $realtime;
    if (item.kind == vdsp_bus_item::OTHER)
      return;
    if (item.kind == vdsp_bus_item::READ)
      item.data = hrdata;
    if (item.kind != vdsp_bus_item::IDLE) begin
      bus_transfers++;
      bus_errors += item.resp_error;
    end
    if (core_fall_time > item.address_time)
      item.expect_resp = vdsp_bus_item::EITHER;
    if (item.kind == vdsp_bus_item::IDLE) begin
      if (item.resp_error || item.wait_cycles > 0)
        fail("IDLE transfer did not get a zero-wait OKAY");
      return;
    end
    if (item.expect_resp == vdsp_bus_item::OKAY_ONLY && item.resp_error)
      fail($sformatf("bus %s at %h got ERROR with the core out of reset (address phase %.3f ns after the core left reset)",
                     item.kind.name(), item.addr, item.address_time - core_out_time));
    if (item.expect_resp == vdsp_bus_item::ERROR_ONLY && !item.resp_error)
      fail($sformatf("bus %s at %h got OKAY while the core was in reset", item.kind.name(), item.addr));
    if (item.no_wait && item.wait_cycles > 0)
      fail($sformatf("posted write to %h took %0d wait states", item.addr, item.wait_cycles));
    if (item.kind == vdsp_bus_item::READ && item.check && !item.resp_error
        && (item.data & item.mask) !== (item.expect_data & item.mask))
      fail($sformatf("bus read %s%h: got %h, expected %h (mask %h)", item.tag, item.addr, item.data,
                     item.expect_data, item.mask));
  endfunction

  task automatic bus_sample();
    if (!hresetn) begin
      if (bus_low_samples > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0))
        fail($sformatf("bus outputs in reset: hreadyout %b, hresp %b, hrdata %h", hreadyout, hresp, hrdata));
      bus_low_samples++;
      if (bus_address != null) begin
        bus_address.aborted = 1;
        bus_address.done = 1;
      end
      if (bus_data != null) begin
        bus_data.aborted = 1;
        bus_data.done = 1;
      end
      bus_address = null;
      bus_data = null;
      return;
    end
    bus_low_samples = 0;

    // data phase of this slave
    if (bus_data != null && bus_data.kind != vdsp_bus_item::OTHER) begin
      if (hresp && !hreadyout) begin
        if (bus_data.error_first)
          fail("ERROR response held low for more than one cycle");
        bus_data.error_first = 1;
      end else if (hresp && hreadyout) begin
        if (!bus_data.error_first)
          fail("ERROR response without its first cycle with hreadyout low");
        bus_data.resp_error = 1;
      end else if (!hresp && hreadyout) begin
        if (bus_data.error_first)
          fail("ERROR response ended with hresp low");
      end else begin
        if (bus_data.error_first)
          fail("ERROR response ended with hreadyout low");
      end
      if (!hreadyout) begin
        bus_data.wait_cycles++;
        if (bus_data.wait_cycles > 4000) begin
          fail($sformatf("bus transfer at %h never completed", bus_data.addr));
          finish_run();
        end
      end
    end

    if (hready) begin
      if (bus_data != null)
        bus_complete(bus_data);
      bus_data = bus_address;
      bus_address = null;
      if (bus_data != null) begin
        bus_data.address_time = $realtime + 0.1 * hperiod;
        if (bus_data.kind == vdsp_bus_item::WRITE || bus_data.kind == vdsp_bus_item::READ)
          bus_data.expect_resp = response_for(bus_data.address_time);
      end
    end
  endtask

  task automatic bus_drive();
    if (bus_data != null && bus_data.kind == vdsp_bus_item::OTHER) begin
      bus_owner_dut = 0;
      if (other_wait_left > 0) begin
        other_wait_left--;
        other_ready = 0;
      end else begin
        other_ready = 1;
      end
    end else begin
      bus_owner_dut = 1;
      other_ready = 1;
    end

    if (!hresetn) begin
      hsel = bus_probe_in_reset;
      htrans = bus_probe_in_reset ? 2'b10 : 2'b00;
      haddr = REG_CONFIG;
      hwrite = 1;
      hsize = 3'd2;
      hwdata = 32'h0000_0006;
      return;
    end

    if (bus_address == null && bus_queue.size() > 0) begin
      if (bus_queue[0].idle_before > 0) begin
        bus_queue[0].idle_before--;
      end else begin
        bus_address = bus_queue.pop_front();
        if (bus_address.kind == vdsp_bus_item::OTHER)
          other_wait_left = bus_address.other_wait;
      end
    end

    hburst = rand32() & 3'h7;
    hprot = rand32() & 4'hF;
    if (bus_address == null) begin
      hsel = 0;
      htrans = 2'b00;
      haddr = rand_word();
      hwrite = rand32() & 1;
      hsize = 3'd2;
    end else begin
      case (bus_address.kind)
        vdsp_bus_item::WRITE, vdsp_bus_item::READ: begin
          hsel = 1;
          htrans = 2'b10;
          hwrite = (bus_address.kind == vdsp_bus_item::WRITE);
        end
        vdsp_bus_item::IDLE: begin
          hsel = 1;
          htrans = 2'b00;
          hwrite = 1;
        end
        default: begin
          hsel = 0;
          htrans = 2'b10;
          hwrite = 1;
        end
      endcase
      haddr = bus_address.addr;
      hsize = 3'(bus_address.size);
    end

    if (bus_data != null && bus_data.kind == vdsp_bus_item::WRITE)
      hwdata = bus_data.data;
    else
      hwdata = rand_word();
  endtask

  initial begin : bus_loop
    wait (hperiod > 0.0);
    forever begin
      @(posedge hclk);
      #(0.2 * hperiod);
      bus_drive();
      #(0.7 * hperiod);
      bus_sample();
    end
  end

  // RESET PULSES
  // rst_n moves well inside a core cycle so that the sample point sees the level of the coming edge.
  task automatic core_reset_assert();
    @(posedge clk);
    #((0.3 + 0.5 * rand_below(1000) / 1000.0) * period);
    rst_n = 0;
    core_fall_time = $realtime;
    core_resets++;
  endtask

  task automatic core_reset_release(int low_cycles);
    repeat (low_cycles + 1)
      @(posedge clk);
    #((0.3 + 0.5 * rand_below(1000) / 1000.0) * period);
    rst_n = 1;
    while (core_in_reset)
      @(posedge clk);
  endtask

  task automatic core_reset_pulse(int low_cycles);
    core_reset_assert();
    core_reset_release(low_cycles);
  endtask

  task automatic bus_reset_pulse(int low_cycles, bit at_random_phase);
    @(posedge hclk);
    if (at_random_phase)
      #((0.3 + 0.5 * rand_below(1000) / 1000.0) * hperiod);
    else
      #(0.15 * hperiod);
    hresetn = 0;
    bus_fall_time = $realtime;
    bus_resets++;
    repeat (low_cycles + 1)
      @(posedge hclk);
    #(0.15 * hperiod);
    hresetn = 1;
  endtask

  // WAITING
  task automatic wait_cycles(int n);
    repeat (n)
      @(posedge clk);
  endtask

  task automatic wait_bundles();
    while (bundle_queue.size() > 0 || bundle_offered)
      @(posedge clk);
  endtask

  task automatic wait_quiet();
    wait_bundles();
    wait_cycles(16);
  endtask

  task automatic wait_out(int count);
    while (out_beats < count)
      @(posedge clk);
  endtask

  task automatic wait_in_queue();
    while (in_queue.size() > 0 || in_offered)
      @(posedge clk);
  endtask

  // FILES
  task automatic read_hex(string path, int digits, output logic [191:0] values[$]);
    int    fd;
    int    line_number;
    string line;
    values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      logic [191:0] value;
      int count;
      bit comment;
      line_number++;
      value = '0;
      count = 0;
      comment = 0;
      for (int k = 0; k < line.len(); k++) begin
        byte c = line[k];
        int d;
        if (c == "/" && k + 1 < line.len() && line[k + 1] == "/") begin
          comment = 1;
          break;
        end
        if (c == " " || c == "\t" || c == "\n" || c == "\r" || c == "_")
          continue;
        d = parse_hex_digit(c);
        if (d < 0) begin
          fail($sformatf("%s line %0d: not a hex digit '%s'", path, line_number, line.substr(k, k)));
          break;
        end
        value = (value << 4) | 192'(d);
        count++;
      end
      if (count > digits)
        fail($sformatf("%s line %0d: %0d digits, at most %0d expected", path, line_number, count, digits));
      if (count > 0)
        values.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic read_count(string path, int count, int digits, output logic [191:0] values[$]);
    read_hex(path, digits, values);
    if (values.size() != count)
      fail($sformatf("%s holds %0d values, expected %0d", path, values.size(), count));
  endtask

  // BUNDLE BUILDERS
  function automatic bundle_t sin_bundle(int sin_next, int rev = 1, int mode = 1, int imm = 0, int step = 4);
    fields_t f = no_fields();
    f.ls1_op = LS1_SIN;
    f.ls1_mode = mode;
    f.ls1_imm = imm;
    f.ls1_step = step;
    f.ls1_rev = rev;
    f.sin_next = sin_next;
    return pack(f);
  endfunction

  function automatic bundle_t sout_bundle(int sout_next, int mode = 1, int imm = 0, int step = 4, int rev = 0);
    fields_t f = no_fields();
    f.ls0_op = LS0_SOUT;
    f.ls0_mode = mode;
    f.ls0_imm = imm;
    f.ls0_step = step;
    f.ls0_rev = rev;
    f.sout_next = sout_next;
    return pack(f);
  endfunction

  function automatic bundle_t store_bundle(int addr, int source);
    fields_t f = no_fields();
    f.ls1_op = LS1_ST;
    f.ls1_imm = addr;
    f.ls1_src = source;
    return pack(f);
  endfunction

  function automatic bundle_t load_bundle(int addr, int destination);
    fields_t f = no_fields();
    f.ls0_op = LS0_LD;
    f.ls0_imm = addr;
    f.ls0_dst = destination;
    return pack(f);
  endfunction

  function automatic bundle_t single_sout(int addr);
    return sout_bundle(0, 0, addr, 0, 0);
  endfunction

  // Random bundle for the hazard mixes, addresses inside window quads from window_base
  function automatic bundle_t random_bundle(int window_base, int window_quads);
    fields_t f = no_fields();
    int pick;
    pick = rand_below(10);
    f.ls0_op = (pick < 2) ? LS0_NOP : (pick < 7) ? LS0_LD : LS0_SOUT;
    f.ls0_mode = rand_below(4);
    f.ls0_imm = (window_base + 4 * rand_below(window_quads)) & 11'h7FF;
    f.ls0_step = 4 * rand_below(4);
    f.ls0_dst = rand_below(32);
    f.ls0_rev = (rand_below(4) == 0);
    pick = rand_below(10);
    f.ls1_op = (pick < 3) ? LS1_NOP : (pick < 7) ? LS1_ST : LS1_WB;
    f.ls1_mode = rand_below(4);
    f.ls1_imm = (window_base + 4 * rand_below(window_quads)) & 11'h7FF;
    f.ls1_step = 4 * rand_below(4);
    f.ls1_src = rand_below(32);
    f.ls1_rev = (rand_below(4) == 0);
    f.mul_op = rand_below(4);
    f.mul_asrc = rand_below(2);
    f.mul_a = rand_below(32);
    f.mul_b = rand_below(32);
    pick = rand_below(7);
    f.bfy_op = (pick == 0) ? BFY_PASS : (pick == 1) ? BFY_R4 : (pick == 2) ? BFY_R2 : (pick == 3) ? BFY_ADD
             : (pick == 4) ? BFY_SUB : 6 + rand_below(2);
    f.bfy_shift = rand_below(4);
    f.bfy_r = rand_below(32);
    f.bfy_dst = rand_below(32);
    f.bfy_wen = rand_below(2);
    f.perm_sel = rand_below(256);
    return pack(f);
  endfunction

  // COMMON STEPS
  task automatic start_run();
    rst_n = 0;
    hresetn = 0;
    wait_cycles(6);
    bus_reset_pulse(0, 0);
    core_reset_pulse(0);
    wait_cycles(2);
    probe_lanes();
  endtask

  // A two-pass multiply holds bundle_ready for one cycle, which tells the lane count.
  task automatic probe_lanes();
    fields_t f = no_fields();
    int first;
    int second;
    f.mul_op = MUL_VMUL;
    lanes_probe = 1;
    first = queue_bundle(pack(f));
    second = queue_bundle(nop_bundle());
    wait_quiet();
    lanes_probe = 0;
    model.lanes3 = (tag_edge[second] - tag_edge[first] > 1);
    $display("multiplier lanes: %0d", model.lanes3 ? 3 : 4);
  endtask

  task automatic load_twiddle();
    logic [191:0] words[$];
    vdsp_bus_item last;
    read_count("tests/cases/twiddle.hex", 256, 8, words);
    for (int r = 0; r < 256; r++) begin
      model.table_word[r] = words[r][31:0];
      last = bus_write(REG_TWIDDLE + 4 * r, words[r][31:0]);
    end
    model.table_known = 1;
    void'(bus_check(REG_TWIDDLE, words[0][31:0]));
    void'(bus_check(REG_TWIDDLE + 4 * 255, words[255][31:0]));
    bus_sync();
  endtask

  task automatic load_symbol(beat_t beats[$], int beat_gap_max);
    void'(queue_bundle(nop_bundle(1, 0)));
    for (int k = 0; k < beats.size(); k++) begin
      queue_frame_beat(beats[k], beat_gap_max > 0 ? rand_below(beat_gap_max + 1) : 0);
      void'(queue_bundle(sin_bundle(k < beats.size() - 1)));
    end
    wait_quiet();
  endtask

  task automatic unload_symbol(int count);
    int target;
    target = out_beats + count;
    void'(queue_bundle(nop_bundle(0, 1)));
    for (int k = 0; k < count; k++)
      void'(queue_bundle(sout_bundle(k < count - 1)));
    wait_bundles();
    wait_out(target);
  endtask

  // Gaps in bundle_valid before butterflies: 0 none, 1 one cycle before odd butterflies of
  // stages 2 and 4 (most of them near the stage end), 2 one to three cycles anywhere, dense
  // in the last 40 butterflies of a stage where one half runs out and the other is blocked.
  function automatic void queue_transform(int gaps, int first_bundle = 0);
    int gap;
    for (int k = first_bundle; k < FFT_BUNDLES; k++) begin
      int stage = k / 512;
      int position = k % 512;
      gap = 0;
      if (gaps == 1 && (stage == 2 || stage == 4) && position % 2 == 1)
        gap = (position > 470 || rand_below(8) == 0) ? 1 : 0;
      if (gaps == 2 && k > 0)
        gap = (rand_below((position > 471) ? 3 : 12) == 0) ? 1 + rand_below(3) : 0;
      void'(queue_bundle(fft_bundle(k == 0), gap));
    end
    fft_dense = (gaps == 0);
  endfunction

  task automatic wait_transform();
    wait_bundles();
    while (fft_running || cycle <= fft_end_edge + 2)
      @(posedge clk);
    fft_dense = 0;
  endtask

  task automatic run_transform(int gaps);
    queue_transform(gaps);
    wait_transform();
  endtask

  task automatic check_status(string where);
    logic [31:0] status;
    bit          error;
    bus_read(REG_STATUS, status, error);
    if (error)
      fail($sformatf("%s: STATUS read got ERROR", where));
    if (status[0])
      fail($sformatf("%s: STATUS.busy still set", where));
    if (status[STATUS_UNDERRUN] != model.underrun)
      fail($sformatf("%s: STATUS.underrun %b, expected %b", where, status[STATUS_UNDERRUN], model.underrun));
    if (status[STATUS_OVERRUN] != model.overrun)
      fail($sformatf("%s: STATUS.overrun %b, expected %b", where, status[STATUS_OVERRUN], model.overrun));
    if (status[STATUS_TLAST_ERR] != tlast_error_expected)
      fail($sformatf("%s: STATUS.tlast_err %b, expected %b", where, status[STATUS_TLAST_ERR], tlast_error_expected));
  endtask

  // One transform case from its reference files
  task automatic fft_case(string name, int gaps);
    logic [191:0] values[$];
    beat_t        beats[$];
    logic [31:0]  config_value;
    int           exponent;
    logic [31:0]  status;
    bit           error;
    int           first_out;

    read_count($sformatf("tests/cases/fft_%s_cfg.hex", name), 1, 8, values);
    config_value = values[0][31:0];
    read_count($sformatf("tests/cases/fft_%s_exp.hex", name), 1, 8, values);
    exponent = int'(values[0][31:0]);
    read_count($sformatf("tests/cases/fft_%s_out.hex", name), FFT_BEATS, 32, values);
    foreach (values[k])
      reference_beats.push_back(values[k][127:0]);
    reference_name = $sformatf("fft_%s", name);
    read_count($sformatf("tests/cases/fft_%s_in.hex", name), FFT_BEATS, 32, values);
    foreach (values[k])
      beats.push_back(values[k][127:0]);

    void'(bus_write(REG_CONFIG, config_value));
    bus_sync();
    load_symbol(beats, 0);
    run_transform(gaps);

    bus_read(REG_STATUS, status, error);
    if (status[0])
      fail($sformatf("fft_%s: STATUS.busy set after the last writeback", name));
    if (int'(status[8:4]) != exponent)
      fail($sformatf("fft_%s: STATUS.blk_exp %0d, reference %0d", name, status[8:4], exponent));
    if (model.blk_exp_known && int'(status[8:4]) != model.blk_exp)
      fail($sformatf("fft_%s: STATUS.blk_exp %0d, bench model %0d", name, status[8:4], model.blk_exp));

    first_out = out_beats;
    unload_symbol(FFT_BEATS);
    if (reference_beats.size() != 0)
      fail($sformatf("fft_%s: %0d reference beats not seen", name, reference_beats.size()));
    $display("fft_%s: %0d cycles, blk_exp %0d, %0d beats compared", name, fft_cycles, status[8:4], out_beats - first_out);
  endtask

  // TESTS
  task automatic test_workload();
    load_twiddle();
    fft_case("random", 0);
    $display("FIGURE fft_cycles %0d", fft_cycles);
    $display("FIGURE fft_start_ns %0d", longint'(fft_start_time));
    $display("FIGURE fft_end_ns %0d", longint'(fft_end_time));
    if (fft_cycles > 3300)
      fail($sformatf("transform took %0d cycles, limit 3300", fft_cycles));
    check_status("workload");
  endtask

  task automatic test_fft_cases();
    load_twiddle();
    fft_case("fullscale", 0);
    fft_case("alternating", 0);
    fft_case("random_fixed", 0);
    fft_case("impulse", 0);
    fft_case("random_full", 0);
    check_status("fft_cases");
  endtask

  task automatic test_fft_gaps();
    load_twiddle();
    fft_case("lastbfly", 0);
    fft_case("lastbfly", 1);
    fft_case("lastbfly2", 0);
    fft_case("lastbfly2", 1);
    fft_case("lastbfly4", 0);
    fft_case("lastbfly4", 1);
    fft_case("lastbfly", 2);
    fft_case("lastbfly4", 2);
    check_status("fft_gaps");
  endtask

  // SHARED TEST STEPS
  // The first quads hold full-scale and 45-degree values for the lane cases.
  function automatic beat_t init_beat(int k);
    case (k)
      0: return {32'h8000_7FFF, 32'h7FFF_8000, 32'h8000_8000, 32'h7FFF_7FFF};
      1: return {32'h8000_8000, 32'h7FFF_7FFF, 32'h8000_7FFF, 32'h5A82_A57E};
      2: return {4{32'h7FFF_7FFF}};
      3: return {4{32'h8000_8000}};
      default: return rand_beat();
    endcase
  endfunction

  task automatic init_memory(int quads);
    void'(queue_bundle(nop_bundle(1, 0)));
    for (int k = 0; k < quads; k++) begin
      queue_frame_beat(init_beat(k));
      void'(queue_bundle(sin_bundle(k < quads - 1, 0, (k == 0) ? 2 : 1, 0, 4)));
    end
    wait_quiet();
    for (int q = 0; q < 32; q++)
      void'(queue_bundle(load_bundle(4 * rand_below(quads), q)));
    wait_quiet();
  endtask

  task automatic lane_cases();
    fields_t f;
    int      results;
    for (int q = 0; q < 4; q++)
      void'(queue_bundle(load_bundle(4 * q, q)));
    wait_quiet();
    results = 0;
    for (int k = 0; k < 16; k++) begin
      f = no_fields();
      f.mul_asrc = 1;
      f.ls1_op = LS1_WB;
      f.ls1_imm = 1024 + 4 * k;
      case (k)
        0: begin f.mul_op = MUL_VMUL;  f.mul_a = 0; f.mul_b = 1; end
        1: begin f.mul_op = MUL_VMULC; f.mul_a = 0; f.mul_b = 1; end
        2: begin f.mul_op = MUL_VMUL;  f.mul_a = 0; f.mul_b = 0; end
        3: begin f.mul_op = MUL_VMUL;  f.mul_a = 3; f.mul_b = 2; end
        4, 5, 6, 7: begin
          f.mul_op = MUL_PASS;
          f.mul_a = 0;
          f.bfy_op = BFY_R4;
          f.bfy_shift = k - 4;
        end
        8, 9, 10, 11: begin
          f.mul_op = MUL_VMUL;
          f.mul_a = 0;
          f.mul_b = 1;
          f.bfy_op = BFY_R4;
          f.bfy_shift = k - 8;
        end
        12: begin f.mul_op = MUL_VMUL; f.mul_a = 2; f.mul_b = 3; f.bfy_op = BFY_R2; end
        13: begin f.mul_op = MUL_PASS; f.mul_a = 2; f.bfy_op = BFY_ADD; f.bfy_r = 2; end
        14: begin f.mul_op = MUL_PASS; f.mul_a = 3; f.bfy_op = BFY_SUB; f.bfy_r = 2; end
        default: begin
          f.mul_op = MUL_VMULC;
          f.mul_a = 3;
          f.mul_b = 3;
          f.bfy_op = BFY_ADD;
          f.bfy_r = 3;
          f.bfy_shift = 1;
        end
      endcase
      void'(queue_bundle(pack(f)));
    end
    wait_quiet();
    for (int k = 0; k < 16; k++)
      void'(queue_bundle(single_sout(1024 + 4 * k)));
    wait_quiet();
  endtask

  // Store then read of the same quad at distance d: new data from 8 on, old data up to 7.
  task automatic store_load_distances();
    for (int d = 0; d <= 10; d++)
      for (int variant = 0; variant < 3; variant++) begin
        int          quad = 1024 + 48 * d + 16 * variant;
        int          old_source = 4 + (d % 4);
        int          new_source = 8 + (d % 4);
        int          destination = 16 + (d % 8);
        int          writer;
        int          reader;
        logic [31:0] old_data[4];
        logic [31:0] new_data[4];
        fields_t     f;

        void'(queue_bundle(store_bundle(quad, old_source)));
        wait_quiet();
        for (int i = 0; i < 4; i++) begin
          old_data[i] = model.rf[old_source][i];
          new_data[i] = model.rf[new_source][i];
        end

        if (variant < 2) begin
          f = unpack(load_bundle(quad, destination));
        end else begin
          f = unpack(single_sout(quad));
        end
        if (d == 0) begin
          f.ls1_op = LS1_ST;
          f.ls1_imm = quad;
          f.ls1_src = new_source;
          writer = queue_bundle(pack(f));
          reader = writer;
        end else begin
          writer = queue_bundle(store_bundle(quad, new_source));
          if (variant == 1) begin
            reader = queue_bundle(pack(f), d - 1);
          end else begin
            for (int k = 1; k < d; k++)
              void'(queue_bundle(nop_bundle()));
            reader = queue_bundle(pack(f));
          end
        end
        wait_quiet();

        if (tag_edge[reader] - tag_edge[writer] != d)
          fail($sformatf("store-load distance %0d came out as %0d", d, tag_edge[reader] - tag_edge[writer]));
        if (variant < 2) begin
          for (int i = 0; i < 4; i++)
            if (model.rf[destination][i] !== ((d >= 8) ? new_data[i] : old_data[i]))
              fail($sformatf("bench model breaks the store-load rule at distance %0d", d));
          void'(queue_bundle(store_bundle(1792 + 4 * (3 * d + variant), destination)));
          wait_quiet();
          void'(queue_bundle(single_sout(1792 + 4 * (3 * d + variant))));
          wait_quiet();
        end
      end
  endtask

  task automatic vmul_back_to_back();
    fields_t f;
    for (int k = 0; k < 8; k++) begin
      f = no_fields();
      f.mul_op = (k % 3 == 2) ? MUL_VMULC : MUL_VMUL;
      f.mul_asrc = 1;
      f.mul_a = rand_below(32);
      f.mul_b = rand_below(32);
      f.bfy_op = (k % 2) ? BFY_ADD : BFY_PASS;
      f.bfy_r = rand_below(32);
      f.bfy_wen = 1;
      f.bfy_dst = 24 + k;
      f.ls1_op = LS1_WB;
      f.ls1_imm = 1920 + 4 * k;
      void'(queue_bundle(pack(f)));
    end
    wait_quiet();
    for (int k = 0; k < 8; k++)
      void'(queue_bundle(single_sout(1920 + 4 * k)));
    wait_quiet();
  endtask

  task automatic random_mix(int count, int window_base, int window_quads);
    for (int k = 0; k < count; k++)
      void'(queue_bundle(random_bundle(window_base, window_quads), (rand_below(4) == 0) ? 1 + rand_below(3) : 0));
    wait_quiet();
  endtask

  task automatic dump_state();
    for (int q = 0; q < 32; q++)
      void'(queue_bundle(store_bundle(4 * q, q)));
    wait_quiet();
    unload_symbol(512);
    wait_quiet();
  endtask

  task automatic provoke_underrun(int quad);
    void'(queue_bundle(nop_bundle()));
    void'(queue_bundle(sin_bundle(0, 0, 0, quad, 0)));
    wait_quiet();
    void'(queue_bundle(single_sout(quad)));
    wait_quiet();
  endtask

  task automatic provoke_overrun(int quad);
    int target;
    wait_quiet();
    out_mode = 2;
    target = out_beats + 8;
    for (int k = 0; k < 10; k++)
      void'(queue_bundle(single_sout(quad)));
    wait_quiet();
    out_mode = 0;
    wait_out(target);
    wait_quiet();
  endtask

  // A beat with tlast at frame position 0 (FRAME.beats must be above 0)
  task automatic provoke_tlast_error(int quad);
    queue_beat(rand_beat(), 1);
    in_queue_position = 0;
    void'(queue_bundle(nop_bundle(1, 0)));
    void'(queue_bundle(sin_bundle(0, 0, 0, quad, 0)));
    wait_quiet();
  endtask

  task automatic clear_status(int bit_index);
    void'(bus_write(REG_STATUS, 32'h0));
    void'(bus_check(REG_STATUS, 32'(1) << bit_index, 32'(1) << bit_index));
    void'(bus_write(REG_STATUS, 32'(1) << bit_index));
    void'(bus_check(REG_STATUS, 32'h0, 32'(1) << bit_index));
    bus_sync();
    case (bit_index)
      STATUS_UNDERRUN: model.underrun = 0;
      STATUS_OVERRUN: model.overrun = 0;
      default: tlast_error_expected = 0;
    endcase
  endtask

  // TRANSFORM-FREE TESTS
  task automatic test_programs();
    string names[2] = '{"vecops", "pointers"};
    foreach (names[n]) begin
      logic [191:0] bundles[$];
      logic [191:0] input_beats[$];
      logic [191:0] output_beats[$];
      logic [191:0] lengths[$];
      int           target;

      read_count($sformatf("tests/cases/prog_%s_len.hex", names[n]), 3, 8, lengths);
      read_count($sformatf("tests/cases/prog_%s.hex", names[n]), int'(lengths[0]), 48, bundles);
      read_count($sformatf("tests/cases/prog_%s_in.hex", names[n]), int'(lengths[1]), 32, input_beats);
      read_count($sformatf("tests/cases/prog_%s_out.hex", names[n]), int'(lengths[2]), 32, output_beats);

      // as written, then with stream gaps against the bench model only
      for (int pass = 0; pass < 2; pass++) begin
        if (n > 0 || pass > 0) begin
          flush_beats();
          core_reset_pulse(4);
          wait_cycles(2);
        end
        reference_name = $sformatf("prog_%s", names[n]);
        if (pass == 0)
          foreach (output_beats[k])
            reference_beats.push_back(output_beats[k][127:0]);
        out_mode = pass;
        foreach (input_beats[k])
          queue_frame_beat(input_beats[k][127:0], (pass == 1 && rand_below(3) == 0) ? rand_below(17) : 0);
        target = out_beats + output_beats.size();
        foreach (bundles[k])
          void'(queue_bundle(bundles[k]));
        wait_bundles();
        wait_out(target);
        wait_quiet();
        out_mode = 0;
        if (reference_beats.size() != 0)
          fail($sformatf("prog_%s: %0d reference beats not seen", names[n], reference_beats.size()));
        check_status($sformatf("prog_%s pass %0d", names[n], pass));
      end
    end
  endtask

  task automatic test_hazards();
    init_memory(512);
    lane_cases();
    store_load_distances();
    vmul_back_to_back();
    random_mix(500, 1024 + 64 * rand_below(8), 6);
    random_mix(500, 0, 512);
    dump_state();
    check_status("hazards");
  endtask

  task automatic test_streams();
    beat_t   symbol[$];
    fields_t f;
    int      target;

    // symbol in and out with random gaps on both streams
    for (int k = 0; k < FFT_BEATS; k++)
      symbol.push_back(rand_beat());
    out_mode = 1;
    load_symbol(symbol, 16);
    symbol.delete();
    for (int k = 0; k < FFT_BEATS; k++)
      symbol.push_back(rand_beat());
    unload_symbol(FFT_BEATS);
    wait_quiet();

    // unload and reload in the same bundles
    target = out_beats + FFT_BEATS;
    void'(queue_bundle(nop_bundle(1, 1)));
    for (int k = 0; k < FFT_BEATS; k++) begin
      f = no_fields();
      f.ls0_op = LS0_SOUT;
      f.ls0_mode = 1;
      f.ls0_step = 4;
      f.ls1_op = LS1_SIN;
      f.ls1_mode = 1;
      f.ls1_step = 4;
      f.sin_next = (k < FFT_BEATS - 1);
      f.sout_next = (k < FFT_BEATS - 1);
      queue_frame_beat(symbol[k], (rand_below(3) == 0) ? rand_below(17) : 0);
      void'(queue_bundle(pack(f), (rand_below(8) == 0) ? 1 : 0));
    end
    wait_bundles();
    wait_out(target);
    wait_quiet();
    unload_symbol(FFT_BEATS);
    out_mode = 0;
    wait_quiet();
    check_status("streams");

    // frames of four beats
    void'(bus_write(REG_FRAME, 3));
    bus_sync();
    void'(queue_bundle(nop_bundle(1, 0)));
    for (int k = 0; k < 10; k++) begin
      queue_beat(rand_beat(), (k == 3) || (k == 5) || (k == 9), rand_below(4));
      void'(queue_bundle(sin_bundle(k < 9, 0, 0, 4 * k, 0)));
    end
    wait_quiet();
    check_status("misplaced tlast");
    clear_status(STATUS_TLAST_ERR);
    out_mode = 1;
    unload_symbol(8);
    out_mode = 0;

    provoke_overrun(0);
    check_status("overrun");
    clear_status(STATUS_OVERRUN);
    provoke_underrun(64);
    for (int k = 0; k < 3; k++)
      void'(queue_bundle(single_sout(4 * k)));
    wait_quiet();
    check_status("underrun");
    clear_status(STATUS_UNDERRUN);

    // last beat of a frame without tlast
    void'(queue_bundle(nop_bundle(1, 0)));
    for (int k = 0; k < 4; k++) begin
      queue_beat(rand_beat(), 0);
      void'(queue_bundle(sin_bundle(k < 3, 0, 0, 4 * k, 0)));
    end
    wait_quiet();
    check_status("missing tlast");
  endtask

  task automatic test_registers();
    logic [31:0]  words[256];
    vdsp_bus_item item;

    // reset values and decoding
    void'(bus_check(REG_ID, ID_VALUE));
    void'(bus_check(REG_CONFIG, 0, 32'h7));
    void'(bus_check(REG_STATUS, 0, 32'hFFF));
    void'(bus_check(REG_FRAME, 511, 32'h1FF));
    void'(bus_check(32'h010, 0));
    void'(bus_check(32'h014, 0));
    void'(bus_check(32'h100, 0));
    void'(bus_check(32'h3FC, 0));
    void'(bus_write(REG_CONFIG, 7));
    void'(bus_check(REG_CONFIG, 7, 32'h7));
    void'(bus_write(REG_CONFIG, 32'hFFFF_FFF8));
    void'(bus_check(REG_CONFIG, 0, 32'h7));
    bus_sync();

    // back-to-back and aliased transfers
    void'(bus_write(REG_CONFIG, 3));
    void'(bus_check(REG_CONFIG, 3, 32'h7));
    void'(bus_write(REG_FRAME, 32'h55));
    void'(bus_check(REG_FRAME, 32'h55, 32'h1FF));
    void'(bus_check(REG_CONFIG, 3, 32'h7));
    void'(bus_check(32'h8000_0004, 3, 32'h7));
    void'(bus_check(32'hFFFF_F800, ID_VALUE));
    void'(bus_write(32'hFFFF_F80C, 32'h1FF));
    void'(bus_check(REG_FRAME, 32'h1FF, 32'h1FF));
    void'(bus_write(32'h010, 32'hFFFF_FFFF));
    void'(bus_write(32'h3FC, 32'hFFFF_FFFF));
    void'(bus_check(32'h010, 0));
    void'(bus_check(32'h3FC, 0));
    void'(bus_check(REG_CONFIG, 3, 32'h7));
    void'(bus_check(REG_FRAME, 32'h1FF, 32'h1FF));
    bus_sync();

    // narrow write and IDLE with hsel
    item = bus_write(REG_CONFIG, 32'h6);
    item.size = 0;
    item = bus_put(vdsp_bus_item::IDLE, REG_CONFIG);
    void'(bus_check(REG_CONFIG, 6, 32'h7));
    bus_sync();

    // table
    for (int r = 0; r < 256; r++) begin
      words[r] = rand_word();
      void'(bus_write(REG_TWIDDLE + 4 * r, words[r]));
    end
    for (int r = 0; r < 256; r++) begin
      item = bus_check(REG_TWIDDLE + 4 * r, words[r]);
      item.tag = "TWIDDLE ";
    end
    bus_sync();

    // posted writes after an idle bus
    repeat (20)
      @(posedge hclk);
    for (int k = 0; k < 4; k++) begin
      item = bus_write(REG_TWIDDLE + 4 * k, ~words[k]);
      item.no_wait = 1;
    end
    for (int k = 0; k < 16; k++)
      void'(bus_write(REG_TWIDDLE + 64 + 4 * k, words[k]));
    for (int k = 0; k < 4; k++)
      void'(bus_check(REG_TWIDDLE + 4 * k, ~words[k]));
    for (int k = 0; k < 16; k++)
      void'(bus_check(REG_TWIDDLE + 64 + 4 * k, words[k]));
    bus_sync();

    // other slaves stretching hready
    item = bus_put(vdsp_bus_item::OTHER, 32'h1000_0000);
    item.other_wait = 3;
    void'(bus_write(REG_CONFIG, 1));
    item = bus_put(vdsp_bus_item::OTHER, 32'h1000_0004);
    item.other_wait = 2;
    void'(bus_check(REG_CONFIG, 1, 32'h7));
    void'(bus_write(REG_FRAME, 7));
    item = bus_put(vdsp_bus_item::OTHER, 32'h1000_0008);
    item.other_wait = 1;
    void'(bus_check(REG_FRAME, 7, 32'h1FF));
    void'(bus_check(REG_TWIDDLE + 20, words[5]));
    void'(bus_write(REG_CONFIG, 2));
    void'(bus_check(REG_CONFIG, 2, 32'h7));
    item = bus_put(vdsp_bus_item::OTHER, 32'h1000_000C);
    item.other_wait = 4;
    void'(bus_check(REG_CONFIG, 2, 32'h7));
    bus_sync();
    void'(bus_write(REG_CONFIG, 0));
    void'(bus_write(REG_FRAME, 511));
    bus_sync();

    // sticky flags and write-one-to-clear
    init_memory(16);
    provoke_underrun(8);
    check_status("underrun");
    clear_status(STATUS_UNDERRUN);
    provoke_overrun(0);
    check_status("overrun");
    clear_status(STATUS_OVERRUN);
    provoke_tlast_error(12);
    check_status("tlast_err");
    void'(bus_write(REG_STATUS, 32'hFFFF_FFFF));
    void'(bus_check(REG_STATUS, 0, 32'hFFF));
    bus_sync();
    tlast_error_expected = 0;
    check_status("registers");
  endtask

  task automatic test_ready();
    int   held;
    int   follower;
    int   run[12];
    fields_t f;

    init_memory(64);
    wait_cycles(30);

    // sin_next with an empty input FIFO
    void'(queue_bundle(nop_bundle(1, 0)));
    held = queue_bundle(sin_bundle(0, 0, 0, 32, 0));
    wait_cycles(30);
    if (tag_edge.exists(held))
      fail("SIN accepted with sin_next set and no beat in the input FIFO");
    queue_frame_beat(rand_beat());
    wait_quiet();
    if (!tag_edge.exists(held) || tag_edge[held] <= last_in_edge)
      fail("SIN not accepted after its beat arrived");

    // the hint holds any next bundle
    void'(queue_bundle(nop_bundle(1, 0)));
    follower = queue_bundle(load_bundle(0, 1));
    wait_cycles(25);
    if (tag_edge.exists(follower))
      fail("bundle after sin_next accepted with an empty input FIFO");
    queue_frame_beat(rand_beat());
    wait_quiet();
    if (!tag_edge.exists(follower))
      fail("bundle after sin_next not accepted once a beat arrived");
    void'(queue_bundle(nop_bundle(1, 0)));
    void'(queue_bundle(sin_bundle(0, 0, 0, 36, 0)));
    wait_quiet();

    // eight SIN bundles in flight from a full input FIFO
    for (int k = model.in_fifo.size(); k < 8; k++)
      queue_frame_beat(rand_beat());
    wait_in_queue();
    wait_cycles(4);
    void'(queue_bundle(nop_bundle(1, 0)));
    for (int k = 0; k < 12; k++)
      run[k] = queue_bundle(sin_bundle(k < 11, 0, 0, 256 + 4 * k, 0));
    wait_cycles(40);
    for (int k = 1; k < 8; k++)
      if (!tag_edge.exists(run[k]) || tag_edge[run[k]] != tag_edge[run[0]] + k)
        fail($sformatf("SIN bundle %0d of a run from a full input FIFO not accepted on consecutive edges", k));
    if (tag_edge.exists(run[8]))
      fail("ninth SIN accepted while eight SIN bundles in flight hold the eight beats of the input FIFO");
    for (int k = 0; k < 4; k++)
      queue_frame_beat(rand_beat());
    wait_quiet();
    if (!tag_edge.exists(run[11]))
      fail("SIN run not accepted after its beats arrived");
    for (int k = 0; k < 12; k++)
      void'(queue_bundle(single_sout(256 + 4 * k)));
    wait_quiet();

    // eight SIN bundles in flight without hints, then hinted ones
    for (int k = model.in_fifo.size(); k < 8; k++)
      queue_frame_beat(rand_beat());
    wait_in_queue();
    wait_cycles(4);
    for (int k = 0; k < 4; k++)
      queue_frame_beat(rand_beat());
    for (int k = 0; k < 12; k++)
      run[k] = queue_bundle(sin_bundle(k >= 8 && k < 11, 0, 0, 320 + 4 * k, 0));
    wait_quiet();
    for (int k = 1; k < 9; k++)
      if (!tag_edge.exists(run[k]) || tag_edge[run[k]] != tag_edge[run[0]] + k)
        fail($sformatf("SIN bundle %0d of an unhinted run not accepted on consecutive edges", k));
    if (tag_edge.exists(run[9]) && tag_edge[run[9]] == tag_edge[run[8]] + 1)
      fail("SIN accepted at the edge after a hinted SIN with eight SIN bundles in flight");
    for (int k = 0; k < 12; k++)
      void'(queue_bundle(single_sout(320 + 4 * k)));
    wait_quiet();

    // sout_next with a full output FIFO
    out_mode = 2;
    void'(queue_bundle(nop_bundle(0, 1)));
    for (int k = 0; k < 9; k++)
      held = queue_bundle(sout_bundle(k < 8, 0, 4 * k, 0));
    wait_cycles(40);
    if (tag_edge.exists(held))
      fail("ninth SOUT accepted with sout_next set and a full output FIFO");
    out_mode = 0;
    wait_quiet();
    check_status("sout_next");

    // write buffer: reads of the writeback's half seven edges after a store
    for (int k = 0; k < 40; k++) begin
      f = no_fields();
      f.ls1_op = LS1_ST;
      f.ls1_imm = 4 * rand_below(64);
      f.ls1_src = rand_below(32);
      f.ls0_op = (k % 3 == 2) ? LS0_SOUT : LS0_LD;
      f.ls0_imm = 4 * rand_below(64);
      f.ls0_dst = rand_below(32);
      void'(queue_bundle(pack(f)));
    end
    wait_quiet();
    for (int d = 0; d < 4; d++) begin
      void'(queue_bundle(store_bundle(16 * d, d)));
      for (int k = 0; k < 6; k++)
        void'(queue_bundle(nop_bundle()));
      void'(queue_bundle(load_bundle(4 + 16 * d, 8 + d)));
      void'(queue_bundle(single_sout(16 * d)));
    end
    wait_quiet();

    // two-pass multiplies back to back
    vmul_back_to_back();
    random_mix(200, 0, 16);
    check_status("ready");
  endtask

  // RESET TESTS
  // Replace the offered bundle and beat while the core is in reset, so the first accepted ones are known.
  function automatic int offer_first(bundle_t data, beat_t beat);
    bundle_current = data;
    bundle_current_tag = next_tag;
    bundle_offered = 1;
    next_tag++;
    in_current = beat;
    in_current_last = 0;
    in_offered = 1;
    in_queue_position = 1;
    return next_tag - 1;
  endfunction

  task automatic check_first_cycle(int tag);
    if (!tag_edge.exists(tag) || tag_edge[tag] != core_out_edge + 1)
      fail($sformatf("first bundle after reset accepted at edge %0d, core left reset at edge %0d",
                     tag_edge.exists(tag) ? tag_edge[tag] : -1, core_out_edge));
    if (last_in_edge != core_out_edge + 1)
      fail($sformatf("first beat after reset accepted at edge %0d, core left reset at edge %0d",
                     last_in_edge, core_out_edge));
  endtask

  task automatic bus_traffic_during_reset();
    vdsp_bus_item item;
    while (rst_n) @(posedge hclk);
    repeat (3) @(posedge hclk);
    while (!rst_n) begin
      item = bus_put(vdsp_bus_item::WRITE, 32'h010, 5);
      item = bus_put(vdsp_bus_item::READ, REG_ID);
      bus_wait(item);
    end
  endtask

  function automatic void random_traffic(int count);
    for (int k = 0; k < count; k++) begin
      if (k % 40 == 39) begin
        void'(queue_bundle(nop_bundle(1, 0)));
        queue_frame_beat(rand_beat());
        queue_frame_beat(rand_beat());
        void'(queue_bundle(sin_bundle(1, 0, 0, 4 * rand_below(64), 0)));
        void'(queue_bundle(sin_bundle(0, 0, 0, 4 * rand_below(64), 0)));
      end else begin
        void'(queue_bundle(random_bundle(0, 64), (rand_below(4) == 0) ? 1 + rand_below(3) : 0));
      end
    end
  endfunction

  task automatic test_resets();
    int           first;
    logic [31:0]  value;
    logic [31:0]  previous;
    logic [31:0]  candidates[$];
    logic [31:0]  read_words[2];
    bit           error;
    vdsp_bus_item item;

    // core reset in the middle of a transform
    init_memory(64);
    for (int k = 0; k < FFT_BUNDLES; k++)
      void'(queue_bundle(fft_bundle(k == 0)));
    for (int k = 0; k < 12; k++)
      queue_frame_beat(rand_beat());
    first = 300 + rand_below(200);
    while (fft_count < first)
      @(posedge clk);
    for (int k = 0; k < 6; k++)
      void'(bus_write(REG_TWIDDLE + 4 * (100 + k), rand_word()));
    void'(bus_write(REG_CONFIG, 1));
    fork
      bus_traffic_during_reset();
    join_none
    core_reset_assert();
    flush_bundles();
    flush_beats();
    first = offer_first(store_bundle(128, 5), rand_beat());
    void'(queue_bundle(load_bundle(132, 6)));
    core_reset_release(8 + rand_below(12));
    void'(bus_write(REG_CONFIG, 2));
    void'(bus_check(REG_CONFIG, 2, 32'h7));
    void'(bus_check(REG_FRAME, 511, 32'h1FF));
    wait_quiet();
    check_first_cycle(first);
    void'(queue_bundle(nop_bundle(1, 0)));
    void'(queue_bundle(sin_bundle(0, 0, 0, 136, 0)));
    wait_quiet();
    void'(queue_bundle(single_sout(128)));
    void'(queue_bundle(single_sout(136)));
    void'(queue_bundle(store_bundle(140, 6)));
    wait_quiet();
    void'(queue_bundle(single_sout(140)));
    wait_quiet();
    bus_sync();
    check_status("after reset in a transform");

    // short core reset in a gapped transform, then a gapped transform from the first cycle
    queue_transform(2);
    first = 600 + rand_below(400);
    while (fft_count < first)
      @(posedge clk);
    core_reset_assert();
    flush_bundles();
    flush_beats();
    first = offer_first(fft_bundle(1), rand_beat());
    queue_transform(2, 1);
    core_reset_release(rand_below(2));
    wait_transform();
    check_first_cycle(first);
    bus_sync();
    check_status("after reset in a gapped transform");

    // core reset in mid-traffic
    init_memory(64);
    random_traffic(400);
    for (int k = 0; k < 32; k++)
      void'(bus_write(REG_TWIDDLE + 4 * k, rand_word()));
    wait_cycles(100 + rand_below(200));
    void'(bus_write(REG_CONFIG, 3));
    void'(bus_write(REG_CONFIG, 4));
    void'(bus_write(REG_CONFIG, 5));

    // The CONFIG writes must be on the bus before the reset, because one that starts after
    // the core is out of reset is applied and CONFIG is then no longer 0.
    while (bus_queue.size() > 0)
      @(posedge hclk);
    fork
      bus_traffic_during_reset();
    join_none
    core_reset_assert();
    flush_bundles();
    flush_beats();
    first = offer_first(store_bundle(64, 7), rand_beat());
    void'(queue_bundle(load_bundle(68, 9)));
    void'(queue_bundle(nop_bundle(1, 0)));
    void'(queue_bundle(sin_bundle(0, 0, 0, 72, 0)));
    core_reset_release(4 + rand_below(20));
    void'(bus_check(REG_CONFIG, 0, 32'h7));
    void'(bus_write(REG_FRAME, 100));
    void'(bus_check(REG_FRAME, 100, 32'h1FF));
    void'(bus_check(REG_CONFIG, 0, 32'h7));
    wait_quiet();
    check_first_cycle(first);
    void'(bus_write(REG_FRAME, 511));
    bus_sync();
    in_queue_position = in_position;
    random_traffic(200);
    wait_quiet();
    dump_state();
    bus_sync();
    check_status("after reset in traffic");

    // bus reset in mid-traffic while the core keeps running
    random_traffic(300);
    wait_cycles(20 + rand_below(50));
    previous = config_expect;
    candidates = '{previous};
    for (int k = 1; k <= 4; k++) begin
      void'(bus_write(REG_CONFIG, (previous + k) % 6));
      candidates.push_back((previous + k) % 6);
    end
    while (bus_queue.size() > 0)
      @(posedge hclk);
    bus_probe_in_reset = 1;
    bus_reset_pulse(2 + rand_below(4), 1);
    bus_queue.delete();
    value = rand_word();
    void'(bus_write(REG_TWIDDLE + 4 * 50, value));
    item = bus_put(vdsp_bus_item::READ, REG_CONFIG);
    void'(bus_check(REG_TWIDDLE + 4 * 50, value));
    bus_probe_in_reset = 0;
    bus_wait(item);
    if (item.resp_error || !(item.data[2:0] inside {candidates}))
      fail($sformatf("CONFIG %h after a bus reset, not one of the values written before it", item.data));
    void'(bus_write(REG_CONFIG, 7));
    void'(bus_check(REG_CONFIG, 7, 32'h7));
    wait_cycles(40);
    void'(bus_check(REG_CONFIG, 7, 32'h7));
    bus_sync();
    wait_quiet();
    check_status("after bus reset");

    // queued writes at every crossing pointer value and either reset
    for (int rep = 0; rep < 16; rep++) begin
      int pending = (rep / 2) % 5;
      int pointer_shift = rep % 8;
      bus_read(REG_CONFIG, previous, error);
      previous &= 32'h7;
      candidates = '{previous};
      for (int k = 0; k < pointer_shift; k++)
        void'(bus_write(REG_TWIDDLE + 4 * (200 + k), rand_word()));
      bus_sync();
      for (int k = 1; k <= pending; k++) begin
        void'(bus_write(REG_CONFIG, (previous + k) % 8));
        candidates.push_back((previous + k) % 8);
      end
      while (bus_queue.size() > 0)
        @(posedge hclk);
      repeat (rand_below(3))
        @(posedge hclk);
      if (rep % 2 == 0) begin
        bus_reset_pulse(1 + rand_below(3), 1);
        bus_queue.delete();
        bus_read(REG_CONFIG, value, error);
        if (error || !(value[2:0] inside {candidates}))
          fail($sformatf("CONFIG %h after a bus reset with %0d writes queued", value, pending));
      end else begin
        fork
          bus_traffic_during_reset();
        join_none
        core_reset_pulse(6 + rand_below(8));
        void'(bus_check(REG_CONFIG, 0, 32'h7));
        void'(bus_check(REG_FRAME, 511, 32'h1FF));
      end
      value = (previous + 5) % 8;
      void'(bus_write(REG_CONFIG, value));
      void'(bus_check(REG_CONFIG, value, 32'h7));
      bus_sync();
      wait_cycles(30);
      void'(bus_check(REG_CONFIG, value, 32'h7));
      bus_sync();
    end

    // bus resets while a read answer crosses back, at every delay from the address phase
    read_words[0] = rand_word();
    read_words[1] = rand_word();
    void'(bus_write(REG_TWIDDLE + 4 * 120, read_words[0]));
    void'(bus_write(REG_TWIDDLE + 4 * 121, read_words[1]));
    bus_sync();
    for (int rep = 0; rep < 24; rep++) begin
      item = bus_check(REG_TWIDDLE + 4 * 120, read_words[0]);
      while (bus_data != item && !item.done)
        @(posedge hclk);
      repeat (rep / 2)
        @(posedge hclk);
      bus_reset_pulse(1 + rand_below(2), 1);
      void'(bus_check(REG_TWIDDLE + 4 * 121, read_words[1]));
      void'(bus_check(REG_TWIDDLE + 4 * 120, read_words[0]));
      bus_sync();
    end

    // core resets while a read is with the core or on its way back
    for (int rep = 0; rep < 12; rep++) begin
      item = bus_check(REG_TWIDDLE + 4 * 121, read_words[1]);
      while (bus_data != item && !item.done)
        @(posedge hclk);
      repeat (rep / 2)
        @(posedge hclk);
      core_reset_pulse(rand_below(4));
      void'(bus_check(REG_TWIDDLE + 4 * 120, read_words[0]));
      void'(bus_check(REG_TWIDDLE + 4 * 121, read_words[1]));
      bus_sync();
    end
    void'(bus_write(REG_CONFIG, 0));
    bus_sync();
    check_status("resets");
  endtask

  // MAIN
  initial begin : main
    errors = 0;
    cycle = 0;
    beats_total = 0;
    bus_transfers = 0;
    bus_errors = 0;
    core_resets = 0;
    bus_resets = 0;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    period = 0.0;
    hperiod = 0.0;
    model = new();
    next_tag = 0;
    bundle_offered = 0;
    bundle_taken = 0;
    in_offered = 0;
    in_taken = 0;
    in_queue_position = 0;
    out_mode = 0;
    out_gap_left = 0;
    model_checks = 1;
    out_beats = 0;
    m_first_seen = 0;
    lanes_probe = 0;
    fft_running = 0;
    fft_end_edge = -100;
    issue_active = 0;
    hinted_misses_seen = 0;
    fft_dense = 0;
    fft_cycles = 0;
    core_in_reset = 1;
    rise_edges = 0;
    core_fall_time = 0;
    core_out_time = 0;
    bus_low_samples = 0;
    bus_address = null;
    bus_data = null;
    bus_owner_dut = 1;
    other_ready = 1;
    other_wait_left = 0;
    bus_probe_in_reset = 0;
    reference_name = "";
    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    scan_in = 0;
    bundle_valid = 0;
    bundle_data = '0;
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tlast = 0;
    m_axis_tready = 0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 0;
    hprot = 0;
    hwdata = 0;
    core_reset_seen();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.25;
    for (int k = 0; k < seed; k++)
      void'(rand32());
    random_state = random_state ^ (64'(seed) << 20);
    void'(rand32());
    hperiod = 2.0 * period * (1.0 + (1 + rand_below(7)) / 1000.0);
    hclk_start = (rand_below(1000) / 1000.0) * hperiod;
    $display("test %s, seed %0d, clk %.4f ns, hclk %.4f ns, hclk offset %.4f ns", test_name, seed, period, hperiod,
             hclk_start);

    case (test_name)
      "workload":  max_cycles = 12000;
      "fft_cases": max_cycles = 40000;
      "fft_gaps":  max_cycles = 45000;
      default:     max_cycles = 20000;
    endcase

    start_run();
    case (test_name)
      "workload":  test_workload();
      "fft_cases": test_fft_cases();
      "fft_gaps":  test_fft_gaps();
      "programs":  test_programs();
      "hazards":   test_hazards();
      "streams":   test_streams();
      "resets":    test_resets();
      "registers": test_registers();
      "ready":     test_ready();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (model.out_fifo.size() != 0)
      fail($sformatf("%0d expected m_axis beats never came", model.out_fifo.size()));
    finish_run();
  end

endmodule
