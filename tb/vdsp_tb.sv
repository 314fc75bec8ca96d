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

  // The lane count comes from the package compiled with the design, so a define that selects
  // three lanes reaches the bench too.
  localparam int BUILT_LANES = vdsp_pkg::CMUL_LANES;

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
  int        bus_refused;              // transfers that were not aligned words or were unmapped
  int        unmapped_refused;         // refused transfers at unmapped offsets
  int        core_resets;
  int        bus_resets;
  int        buffer_entries;           // edges at which a bank write entered the write buffer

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
    $display("bundles %0d, input beats %0d, output beats %0d, bus transfers %0d with %0d ERROR (%0d refused, %0d of them unmapped), core resets %0d, bus resets %0d",
             model.accepted, beats_total, out_beats, bus_transfers, bus_errors, bus_refused, unmapped_refused, core_resets,
             bus_resets);
    if (!model.lanes3)
      $display("cycles after a VMUL or VMULC with bundle_ready due high: %0d", multiply_followers);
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
  vdsp_flight tag_flight[int];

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
  bit    exact_buffer_hold;
  int    previous_sample_edge = -10;  // the last edge whose bundle_ready was sampled outside reset
  bit    previous_ready;
  bit    previous_allowed_low;        // other holds than the write buffer's at that edge
  int    vmul_edge;
  bit    previous_after_multiply;     // that edge followed a vector multiply
  int    multiply_followers;          // cycles after a vector multiply with bundle_ready judged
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
  localparam real SAMPLE_WINDOW = 0.05; // ns before a clk edge in which a change of rst_n may miss it
  bit      core_in_reset;             // the model takes the core reset at the coming edge
  int      core_out_edge;             // last edge at which the core took its reset
  bit      release_uncertain;         // the release was sampled in the window, so one edge earlier is allowed
  int      reset_entry_edge;
  bit      reset_entry_certain;
  int      reset_entries;             // resets taken by the model
  int      reset_sample[int];         // rst_n seen at each edge: 0, 1, or 2 for a change in the window
  int      reset_raw[int];            // the same before the outputs settled an uncertain sample
  realtime rst_change_time[$];
  bit      rst_change_level[$];
  bit      rst_level_before;          // level before the first logged change
  realtime core_fall_time;
  realtime core_rise_time;            // negative while rst_n is low
  realtime clk_edge_time;             // a recent rising edge of clk
  realtime posedge_time;              // the edge that started this core cycle
  int      first_in_edge;             // first input beat after the last core reset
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
  bit           hrdata_cleared;       // a refused read set hrdata to zero and no read has ended since
  bit           stream_stop;
  vdsp_bus_item stream_fillers[$];
  vdsp_bus_item reach_pending[$];     // OKAY writes that no later OKAY read has followed yet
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

  // Holds of the write buffer, with a cycle of slack at each end and four edges after a
  // meeting to retire. Runs that set exact_buffer_hold check the hold edge for edge instead.
  function automatic bit collision_near(int t);
    for (int tc = t - 5; tc <= t + 2; tc++)
      if (model.collision(tc))
        return 1;
    for (int tc = t - 3; tc <= t; tc++)
      if (model.buffer_waiting(tc))
        return 1;
    return 0;
  endfunction

  // CORE RESET SAMPLES
  // Edge 1 of a change of rst_n is the first edge that samples the new level. With edge 1 of
  // the fall at e, the handshake outputs are low at edges e + 3 on and the core takes its
  // reset from e + 3. A low sample at edge k therefore keeps the outputs low at edges k + 3
  // to k + 6 and the core in reset at k + 3 to k + 5.
  function automatic void set_core_reset(bit level);
    if (rst_n === level)
      return;
    rst_n = level;
    rst_change_time.push_back($realtime);
    rst_change_level.push_back(level);
    if (!level) begin
      core_fall_time = $realtime;
      core_rise_time = -1.0;
      core_resets++;
      cut_pending();
    end else begin
      core_rise_time = $realtime;
    end
    while (rst_change_time.size() > 8) begin
      rst_level_before = rst_change_level[0];
      void'(rst_change_time.pop_front());
      void'(rst_change_level.pop_front());
    end
  endfunction

  function automatic int rst_sampled(realtime edge_at);
    bit level = rst_level_before;
    for (int k = 0; k < rst_change_time.size(); k++) begin
      if (rst_change_time[k] > edge_at + 1e-6)
        break;
      if (rst_change_time[k] > edge_at - SAMPLE_WINDOW + 1e-6)
        return 2;
      level = rst_change_level[k];
    end
    return level;
  endfunction

  function automatic int sample_at(int k);
    return reset_sample.exists(k) ? reset_sample[k] : 0;
  endfunction

  function automatic bit samples_low(int first, int last, bit certain);
    for (int k = first; k <= last; k++)
      if (sample_at(k) == 0 || (!certain && sample_at(k) == 2))
        return 1;
    return 0;
  endfunction

  function automatic string samples_text(int first, int last);
    string text = "";
    for (int k = first; k <= last; k++)
      text = {text, (sample_at(k) == 2) ? "x" : $sformatf("%0d", sample_at(k))};
    return text;
  endfunction

  // Settle uncertain samples from the outputs at edge t. A high handshake output rules out a
  // low sample at t - 6 to t - 3. All outputs low where s_axis_tready had to be high means
  // that the one uncertain sample there was low.
  function automatic void resolve_samples(int t, bit handshake, bit tready_due);
    int uncertain[$];
    for (int k = t - 6; k <= t - 3; k++)
      if (sample_at(k) == 2)
        uncertain.push_back(k);
    if (uncertain.size() == 0 || samples_low(t - 6, t - 3, 1))
      return;
    if (handshake) begin
      foreach (uncertain[i])
        reset_sample[uncertain[i]] = 1;
    end else if (tready_due && uncertain.size() == 1) begin
      reset_sample[uncertain[0]] = 0;
    end
  endfunction

  function automatic bit first_edge_ok(int at_edge);
    return at_edge == core_out_edge + 2 || (release_uncertain && at_edge == core_out_edge + 1);
  endfunction

  // Clk edge at or after a time, from the edge grid
  function automatic realtime edge_at_or_after(realtime x);
    real k;
    k = $ceil((x - clk_edge_time) / period - 1e-6);
    return clk_edge_time + k * period;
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
    first_in_edge = -1;
  endfunction

  task automatic core_sample();
    int  t;
    bit  take_bundle;
    bit  take_in;
    bit  take_out;
    bit  handshake;
    bit  reset_low;
    bit  buffer_hold;
    bit  other_low;
    bit  allowed_low;
    bit  after_multiply;

    t = cycle + 1;
    handshake = bundle_ready || s_axis_tready || m_axis_tvalid;

    // core reset
    reset_sample[t - 1] = rst_sampled(posedge_time);
    reset_raw[t - 1] = reset_sample[t - 1];
    if (reset_sample.exists(t - 12)) begin
      reset_sample.delete(t - 12);
      reset_raw.delete(t - 12);
    end
    resolve_samples(t, handshake, in_level[0] < 8 && in_level[1] < 8);
    if (core_in_reset && !reset_entry_certain && !samples_low(reset_entry_edge - 5, reset_entry_edge - 3, 0))
      fail($sformatf("handshake output high at edge %0d, although the bench took the reset from edge %0d on an uncertain rst_n sample with no output to tell",
                     t, reset_entry_edge));
    // Before the synchronizer has sampled rst_n three times after power-up, its flops
    // and the handshake flops hold no defined value yet (a netlist starts from random
    // states), so the handshakes are judged from edge 4 on.
    reset_low = samples_low(t - 6, t - 3, 0);
    if (handshake && t > 3 && samples_low(t - 6, t - 3, 1))
      fail($sformatf("handshake output high at edge %0d in reset (ready %b, tready %b, tvalid %b, rst_n at edges %0d to %0d: %s)",
                     t, bundle_ready, s_axis_tready, m_axis_tvalid, t - 6, t - 1, samples_text(t - 6, t - 1)));
    if (samples_low(t - 5, t - 3, 0)) begin
      if (!core_in_reset) begin
        core_reset_seen();
        core_in_reset = 1;
        reset_entry_edge = t;
        reset_entry_certain = samples_low(t - 5, t - 3, 1);
        reset_entries++;
      end
      cycle = t;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      core_out_edge = t - 1;
      release_uncertain = reset_raw.exists(t - 6) && reset_raw[t - 6] == 2;
    end

    take_bundle = bundle_valid && bundle_ready;
    take_in = s_axis_tvalid && s_axis_tready;
    take_out = m_axis_tvalid && m_axis_tready;

    // bundle_ready against the hold list
    // The write-buffer hold of the bundle_ready seen at edge t - 1 depends on a write
    // entering at edge t and on the buffer after edge t - 1, so in the exact runs that
    // value is judged here, one edge late, with the other holds as they stood then.
    buffer_hold = model.buffer_waiting(t - 1) || model.write_enters(t);
    after_multiply = (vmul_edge == t - 1);
    other_low = (exact_buffer_hold ? 1'b0 : collision_near(t - 1)) || hold_sin[0] || hold_sin[1] || hold_sout[0] || hold_sout[1]
                || (model.lanes3 && after_multiply);
    allowed_low = other_low || reset_low || fft_running || (t - 1 <= fft_end_edge + 2);
    if (!exact_buffer_hold && after_multiply && !model.lanes3 && !allowed_low)
      multiply_followers++;
    if (!exact_buffer_hold && !bundle_ready && !allowed_low) begin
      if (after_multiply)
        fail($sformatf("bundle_ready low in the cycle after the VMUL or VMULC accepted at edge %0d with %0d lanes built and no hold of the list",
                       vmul_edge, BUILT_LANES));
      else
        fail($sformatf("bundle_ready low with no hold of the list (last bundle %h at edge %0d, input FIFO %0d, output FIFO %0d, bank reads %b, writes %b at edge %0d)",
                       last_bundle, last_accept_edge, model.in_fifo.size(), model.out_fifo.size(),
                       model.read_banks.exists(t - 1) ? model.read_banks[t - 1] : 8'h0,
                       model.write_banks.exists(t - 1) ? model.write_banks[t - 1] : 8'h0, t - 1));
    end
    if (exact_buffer_hold && previous_sample_edge == t - 1) begin
      if (previous_after_multiply && !model.lanes3 && !previous_allowed_low && !buffer_hold)
        multiply_followers++;
      if (!previous_ready && !previous_allowed_low && !buffer_hold) begin
        if (previous_after_multiply)
          fail($sformatf("bundle_ready low at edge %0d, the cycle after a VMUL or VMULC, with %0d lanes built and no hold of the list",
                         t - 1, BUILT_LANES));
        else
          fail($sformatf("bundle_ready low at edge %0d with no hold of the list (last bundle %h, bank reads %b, writes %b at edge %0d)",
                         t - 1, last_bundle,
                         model.read_banks.exists(t) ? model.read_banks[t] : 8'h0,
                         model.write_banks.exists(t) ? model.write_banks[t] : 8'h0, t));
      end
      if (previous_ready && buffer_hold)
        fail($sformatf("bundle_ready high at edge %0d while a bank write enters the write buffer at edge %0d or waits in it after edge %0d (bank reads %b, writes %b)",
                       t - 1, t, t - 1, model.read_banks.exists(t) ? model.read_banks[t] : 8'h0,
                       model.write_banks.exists(t) ? model.write_banks[t] : 8'h0));
    end
    previous_sample_edge = t;
    previous_ready = bundle_ready;
    previous_allowed_low = allowed_low;
    previous_after_multiply = after_multiply;
    if (bundle_ready && model.lanes3 && after_multiply)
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
    if (!bundle_ready && issue_active && !issue_blocked(t) && !other_low && !reset_low)
      fail($sformatf("bundle_ready low in stage %0d with butterflies %0d and %0d issued, although the next can issue",
                     issue_stage, issue_count[0], issue_count[1]));

    // input stream room
    if (!s_axis_tready && in_level[0] < 8 && in_level[1] < 8 && !reset_low)
      fail($sformatf("s_axis_tready low with %0d beats in the input FIFO", in_level[0]));

    // output stream
    if (m_valid_before && !m_ready_before && !reset_low) begin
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

    if (model.write_enters(t))
      buffer_entries++;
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
      if (first_in_edge < 0)
        first_in_edge = t;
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
    tag_flight[bundle_current_tag] = fl;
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
        for (int i = 0; i < 4; i++) begin
          if (expected.known[i] && m_axis_tdata[32*i +: 32] !== expected.data[32*i +: 32])
            fail($sformatf("SOUT beat %0d (bundle at edge %0d) lane %0d: got %h, bench model %h",
                           expected.index, expected.e0, i, m_axis_tdata[32*i +: 32], expected.data[32*i +: 32]));
          if (!expected.known[i] && expected.choices[i] > 0) begin
            bit    found = 0;
            string listed = "";
            for (int m = 0; m < expected.choices[i]; m++) begin
              found |= (m_axis_tdata[32*i +: 32] === expected.choice[i][m]);
              listed = {listed, $sformatf(" %h", expected.choice[i][m])};
            end
            if (!found)
              fail($sformatf("SOUT beat %0d (bundle at edge %0d) lane %0d: got %h, neither the old word nor a write cut by the reset (%s)",
                             expected.index, expected.e0, i, m_axis_tdata[32*i +: 32], listed.substr(1, listed.len() - 1)));
          end
        end
    end

    if (reference_beats.size() > 0) begin
      beat_t reference;
      reference = reference_beats.pop_front();
      if (m_axis_tdata !== reference)
        fail($sformatf("%s beat %0d: got %h, reference %h", reference_name, out_beats - 1, m_axis_tdata, reference));
    end
  endfunction

  always @(posedge clk)
    clk_edge_time = $realtime;

  initial begin : core_loop
    wait (period > 0.0);
    forever begin
      @(posedge clk);
      posedge_time = $realtime;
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

  function automatic vdsp_bus_item bus_put(vdsp_bus_item::kind_t kind, logic [31:0] addr, logic [31:0] data = 0,
                                           int size = 2);
    vdsp_bus_item item = new(kind, addr, data);
    item.size = size;
    bus_queue.push_back(item);
    return item;
  endfunction

  // A refused write changes nothing, so it leaves the expected register values alone.
  function automatic vdsp_bus_item bus_write(logic [31:0] addr, logic [31:0] data, int size = 2);
    vdsp_bus_item item = bus_put(vdsp_bus_item::WRITE, addr, data, size);
    if (item.refused())
      return item;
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

  // hsize values other than a word
  function automatic int other_size(int k);
    return (k < 2) ? k : k + 1;
  endfunction

  // Random refused shape: a size other than a word at any offset, or a word at offset 1 to 3
  function automatic vdsp_bus_item bus_refuse(vdsp_bus_item::kind_t kind, logic [31:0] word_addr,
                                              logic [31:0] data = 0);
    int         size;
    logic [1:0] offset;
    if (rand_below(2) == 0) begin
      size = other_size(rand_below(7));
      offset = 2'(rand_below(4));
    end else begin
      size = 2;
      offset = 2'(1 + rand_below(3));
    end
    return bus_put(kind, word_addr | 32'(offset), data, size);
  endfunction

  function automatic vdsp_bus_item::kind_t read_or_write();
    return (rand_below(2) == 0) ? vdsp_bus_item::READ : vdsp_bus_item::WRITE;
  endfunction

  // Random word at an unmapped offset, with random alias bits 31:11
  function automatic logic [31:0] unmapped_address();
    logic [31:0] addr = rand_word() & 32'hFFFF_F80C;
    addr[9:4] = 6'(1 + rand_below(63));
    return addr;
  endfunction

  function automatic vdsp_bus_item bus_unmapped(vdsp_bus_item::kind_t kind, logic [31:0] addr, logic [31:0] data = 0,
                                                int size = 2);
    vdsp_bus_item item = bus_put(kind, addr, data, size);
    if (!item.unmapped())
      fail($sformatf("bench: %h is not an unmapped offset", addr));
    return item;
  endfunction

  // A write of 0 to STATUS changes nothing, because its flags clear only on 1, but it is
  // queued for the core like any other write. Bus order then shows it: once a later read
  // ends with OKAY and no reset came between, the write has reached the core.
  function automatic vdsp_bus_item bus_filler();
    vdsp_bus_item item = bus_write(REG_STATUS, 32'h0);
    item.reach_check = 1;
    return item;
  endfunction

  function automatic void cut_pending();
    foreach (reach_pending[k])
      reach_pending[k].reset_before_read = 1;
    reach_pending.delete();
  endfunction

  // A STATUS write that ended with OKAY outside a core reset's window must be shown at the
  // core unless a reset came first, and every case must show at least one.
  function automatic void check_reached(vdsp_bus_item fillers[$], string where);
    int shown = 0;
    foreach (fillers[k]) begin
      if (fillers[k].reached)
        shown++;
      else if (fillers[k].done && !fillers[k].aborted && fillers[k].expect_resp == vdsp_bus_item::OKAY_ONLY
               && !fillers[k].reset_before_read)
        fail($sformatf("%s: STATUS write %0d of %0d ended with %s and no later read shows it at the core", where, k,
                       fillers.size(), fillers[k].resp_error ? "ERROR" : "OKAY"));
    end
    if (shown == 0)
      fail($sformatf("%s: none of %0d STATUS writes was shown to reach the core", where, fillers.size()));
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

  // A transfer gets ERROR while the core is in reset, from six hclk cycles after rst_n falls to
  // edge 5 of the release, and OKAY from four hclk cycles after that edge. The reset is certain
  // when some edge samples rst_n low outside the window. An uncertain release edge moves
  // edge 5 by one.
  function automatic vdsp_bus_item::expect_t response_for(realtime t);
    realtime first_low;
    realtime release_edge;
    bit      certain;
    bit      late;
    if (core_rise_time < 0.0)
      return (t - core_fall_time >= 6.0 * hperiod) ? vdsp_bus_item::ERROR_ONLY : vdsp_bus_item::EITHER;
    first_low = edge_at_or_after(core_fall_time + SAMPLE_WINDOW);
    certain = core_rise_time > first_low + 1e-6;
    release_edge = edge_at_or_after(core_rise_time);
    late = (release_edge - core_rise_time < SAMPLE_WINDOW - 1e-6);
    release_edge += 4.0 * period;
    if (certain && t - core_fall_time >= 6.0 * hperiod && t < release_edge)
      return vdsp_bus_item::ERROR_ONLY;
    if (t < release_edge + (late ? period : 0.0) + 4.0 * hperiod)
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

    // refused transfer, in or out of core reset
    if (item.refused()) begin
      bus_refused++;
      unmapped_refused += item.unmapped();
      item.expect_resp = vdsp_bus_item::ERROR_ONLY;
      if (!item.resp_error)
        fail($sformatf("refused %s at %h (hsize %0d) got OKAY", item.kind.name(), item.addr, item.size));
      else if (item.wait_cycles != 1)
        fail($sformatf("refused %s at %h (hsize %0d) had %0d cycles with hreadyout low, expected 1",
                       item.kind.name(), item.addr, item.size, item.wait_cycles));
      if (item.kind == vdsp_bus_item::READ && item.data !== 32'h0)
        fail($sformatf("refused READ at %h (hsize %0d) ended with hrdata %h", item.addr, item.size, item.data));
      return;
    end
    // rst_n may have fallen between the sample point and the address phase, so the response is
    // judged once the transfer has ended.
    if (item.kind == vdsp_bus_item::WRITE || item.kind == vdsp_bus_item::READ)
      item.expect_resp = response_for(item.address_time);
    if (core_fall_time > item.address_time)
      item.expect_resp = vdsp_bus_item::EITHER;
    if (item.kind == vdsp_bus_item::IDLE) begin
      if (item.resp_error || item.wait_cycles > 0)
        fail("IDLE transfer did not get a zero-wait OKAY");
      return;
    end
    if (item.expect_resp == vdsp_bus_item::OKAY_ONLY && item.resp_error)
      fail($sformatf("bus %s at %h got ERROR with the core out of reset (address phase %.3f ns after rst_n rose)",
                     item.kind.name(), item.addr, item.address_time - core_rise_time));
    if (item.expect_resp == vdsp_bus_item::ERROR_ONLY && !item.resp_error)
      fail($sformatf("bus %s at %h got OKAY while the core was in reset", item.kind.name(), item.addr));
    if (item.no_wait && item.wait_cycles > 0)
      fail($sformatf("posted write to %h took %0d wait states", item.addr, item.wait_cycles));
    if (item.kind == vdsp_bus_item::READ && item.check && !item.resp_error
        && (item.data & item.mask) !== (item.expect_data & item.mask))
      fail($sformatf("bus read %s%h: got %h, expected %h (mask %h)", item.tag, item.addr, item.data,
                     item.expect_data, item.mask));

    // an OKAY read shows the OKAY writes before it at the core
    if (item.kind == vdsp_bus_item::WRITE && item.reach_check && !item.resp_error
        && item.expect_resp == vdsp_bus_item::OKAY_ONLY)
      reach_pending.push_back(item);
    if (item.kind == vdsp_bus_item::READ && !item.resp_error) begin
      foreach (reach_pending[k])
        reach_pending[k].reached = 1;
      reach_pending.delete();
    end
  endfunction

  task automatic bus_sample();
    if (!hresetn) begin
      if (bus_low_samples > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0))
        fail($sformatf("bus outputs in reset: hreadyout %b, hresp %b, hrdata %h", hreadyout, hresp, hrdata));
      bus_low_samples++;
      hrdata_cleared = 0;
      cut_pending();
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
      if (bus_data.refused() && bus_data.kind == vdsp_bus_item::READ && hrdata !== 32'h0)
        fail($sformatf("refused READ at %h (hsize %0d): hrdata %h in its response", bus_data.addr, bus_data.size,
                       hrdata));
      if (!hreadyout) begin
        bus_data.wait_cycles++;
        if (bus_data.wait_cycles > 4000) begin
          fail($sformatf("bus transfer at %h never completed", bus_data.addr));
          finish_run();
        end
      end
    end

    // hrdata after a refused read
    if (hrdata_cleared && hrdata !== 32'h0
        && !(bus_data != null && bus_data.kind == vdsp_bus_item::READ && !bus_data.refused() && hreadyout))
      fail($sformatf("hrdata %h after a refused read, with no read ended since", hrdata));

    if (hready) begin
      if (bus_data != null) begin
        bus_complete(bus_data);
        if (bus_data.kind == vdsp_bus_item::READ && !bus_data.refused())
          hrdata_cleared = 0;
      end
      bus_data = bus_address;
      bus_address = null;
      if (bus_data != null) begin
        bus_data.address_time = $realtime + 0.1 * hperiod;
        if (bus_data.kind == vdsp_bus_item::READ && bus_data.refused())
          hrdata_cleared = 1;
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
      hsize = 3'(rand32());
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

    // AHB-Lite lets the master cancel the next transfer in the second cycle of an ERROR.
    if (bus_address != null && bus_address.cancel_on_error && bus_data != null && bus_data.error_first
        && !bus_data.resp_error) begin
      bus_address.kind = vdsp_bus_item::IDLE;
      bus_address.cancelled = 1;
    end

    hburst = rand32() & 3'h7;
    hprot = rand32() & 4'hF;
    if (bus_address == null) begin
      hsel = 0;
      htrans = 2'b00;
      haddr = rand_word();
      hwrite = rand32() & 1;
      hsize = 3'(rand32());
    end else begin
      case (bus_address.kind)
        vdsp_bus_item::WRITE, vdsp_bus_item::READ: begin
          hsel = 1;
          htrans = 2'b10;
          hwrite = (bus_address.kind == vdsp_bus_item::WRITE);
        end
        vdsp_bus_item::IDLE: begin
          hsel = 1;
          htrans = bus_address.cancelled ? 2'b00 : 2'(rand32() & 1);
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
  // rst_n moves at any phase of clk. Near an edge the bench accepts either sample.
  task automatic core_reset_assert();
    @(posedge clk);
    #(rand_below(1000) / 1000.0 * period);
    set_core_reset(0);
    while (!core_in_reset)
      @(posedge clk);
  endtask

  task automatic core_reset_release(int low_cycles);
    repeat (low_cycles)
      @(posedge clk);
    #(rand_below(1000) / 1000.0 * period);
    set_core_reset(1);
    wait_core_release();
  endtask

  task automatic core_reset_pulse(int low_cycles);
    core_reset_assert();
    core_reset_release(low_cycles);
  endtask

  // rst_n low for low_ns from a phase after a clk edge. Returns once the core has taken the
  // reset, or eight edges after the pulse when it has not.
  task automatic core_reset_glitch(real phase, real low_ns);
    int rise_cycle;
    @(posedge clk);
    #(phase);
    set_core_reset(0);
    #(low_ns);
    set_core_reset(1);
    rise_cycle = cycle;
    while (!core_in_reset && cycle < rise_cycle + 8)
      @(posedge clk);
  endtask

  task automatic wait_core_release();
    while (core_in_reset)
      @(posedge clk);
  endtask

  task automatic bus_reset_pulse(int low_cycles, bit at_random_phase, bit this_cycle = 0);
    if (!this_cycle)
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
  task automatic read_count(string path, int count, int digits, output logic [191:0] values[$]);
    string problems[$];
    read_hex(path, digits, values, problems);
    foreach (problems[k])
      fail(problems[k]);
    if (values.size() != count) begin
      fail($sformatf("%s holds %0d values, expected %0d", path, values.size(), count));
      finish_run();
    end
  endtask

  // BUNDLE BUILDERS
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
  // At power-up both resets stay low together for 20 ns at least, so that the bus
  // crossing reaches a known state.
  task automatic start_run();
    wait_cycles(18);
    bus_reset_pulse(0, 0);
    core_reset_release(0);
    wait_cycles(2);
    probe_lanes();
    wait_release_window();
  endtask

  // LANE COUNT PROBE
  // A VMUL or VMULC holds bundle_ready for one cycle with three lanes and not at all with four,
  // so the spacing of the bundles after them must match the lane count that was built.
  task automatic probe_lanes();
    fields_t f = no_fields();
    int      tags[3];
    int      measured[2];
    f.mul_op = MUL_VMUL;
    tags[0] = queue_bundle(pack(f));
    f.mul_op = MUL_VMULC;
    tags[1] = queue_bundle(pack(f));
    tags[2] = queue_bundle(nop_bundle());
    wait_quiet();
    for (int k = 0; k < 2; k++)
      case (tag_edge[tags[k + 1]] - tag_edge[tags[k]])
        1: measured[k] = 4;
        2: measured[k] = 3;
        default: measured[k] = 0;
      endcase
    $display("multiplier lanes: %0d built, %0d measured after VMUL, %0d after VMULC", BUILT_LANES, measured[0], measured[1]);
    if (measured[0] != BUILT_LANES || measured[1] != BUILT_LANES)
      fail($sformatf("the bundles after a VMUL and a VMULC came %0d and %0d edges later, so the design does not behave as the %0d lanes built",
                     tag_edge[tags[1]] - tag_edge[tags[0]], tag_edge[tags[2]] - tag_edge[tags[1]], BUILT_LANES));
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

  // fft_count keeps the last transform's count until the next one starts.
  task automatic wait_butterflies(int count);
    while (!fft_running)
      @(posedge clk);
    while (fft_running && fft_count < count)
      @(posedge clk);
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

  // VECTOR MULTIPLY RUNS
  // Bundles on consecutive edges, all of them VMUL or VMULC, or about half when mixed with
  // loads, stores, SOUT and PASS chains. Reads use the lower half and writes the upper half,
  // so no write meets a read and nothing but a two-pass multiply may hold bundle_ready.
  function automatic fields_t multiply_fields(int k, int read_quads, int write_base);
    fields_t f = no_fields();
    int      pick;
    f.mul_op = (k % 3 == 1) ? MUL_VMULC : MUL_VMUL;
    f.mul_asrc = (rand_below(3) != 0);
    f.mul_a = rand_below(32);
    f.mul_b = rand_below(32);
    if (!f.mul_asrc || rand_below(4) == 0) begin
      f.ls0_op = (rand_below(4) == 0) ? LS0_SOUT : LS0_LD;
      f.ls0_imm = 4 * rand_below(read_quads);
      f.ls0_dst = rand_below(32);
      f.perm_sel = rand_below(256);
    end
    pick = rand_below(5);
    f.bfy_op = (pick == 0) ? BFY_PASS : (pick == 1) ? BFY_ADD : (pick == 2) ? BFY_SUB : (pick == 3) ? BFY_R4 : BFY_R2;
    f.bfy_shift = rand_below(4);
    f.bfy_r = rand_below(32);
    f.bfy_wen = (rand_below(4) != 0);
    f.bfy_dst = rand_below(32);
    pick = rand_below(4);
    f.ls1_op = (pick < 2) ? LS1_WB : (pick == 2) ? LS1_ST : LS1_NOP;
    f.ls1_imm = write_base + 4 * (k % 64);
    f.ls1_src = rand_below(32);
    return f;
  endfunction

  function automatic fields_t other_fields(int k, int read_quads, int write_base);
    fields_t f = no_fields();
    case (rand_below(4))
      0: begin
        f.ls0_op = LS0_LD;
        f.ls0_imm = 4 * rand_below(read_quads);
        f.ls0_dst = rand_below(32);
        f.perm_sel = rand_below(256);
      end
      1: begin
        f.ls1_op = LS1_ST;
        f.ls1_imm = write_base + 4 * (k % 64);
        f.ls1_src = rand_below(32);
      end
      2: begin
        f.mul_asrc = 1;
        f.mul_a = rand_below(32);
        f.bfy_op = rand_below(2) ? BFY_ADD : BFY_SUB;
        f.bfy_r = rand_below(32);
        f.bfy_wen = 1;
        f.bfy_dst = rand_below(32);
        f.ls1_op = LS1_WB;
        f.ls1_imm = write_base + 4 * (k % 64);
      end
      default: begin
        f.ls0_op = LS0_SOUT;
        f.ls0_imm = 4 * rand_below(read_quads);
        f.perm_sel = rand_below(256);
      end
    endcase
    return f;
  endfunction

  // The written quads and every register-file quarter are read back through the output
  // stream. write_base must leave 384 free addresses above it in the upper half.
  task automatic multiply_run(string where, int count, bit mixed, int read_quads, int write_base);
    int tags[$];
    bit multiply[$];
    int multiplies;
    int cycles;

    wait_quiet();
    multiplies = 0;
    for (int k = 0; k < count; k++) begin
      fields_t f;
      if (!mixed || k < 2 || rand_below(2) == 0)
        f = multiply_fields(k, read_quads, write_base);
      else
        f = other_fields(k, read_quads, write_base);
      tags.push_back(queue_bundle(pack(f)));
      multiply.push_back(f.mul_op == MUL_VMUL || f.mul_op == MUL_VMULC);
      multiplies += multiply[k];
    end
    wait_quiet();

    for (int k = 1; k < count; k++) begin
      int due = tag_edge[tags[k - 1]] + ((model.lanes3 && multiply[k - 1]) ? 2 : 1);
      if (tag_edge[tags[k]] != due)
        fail($sformatf("%s: bundle %0d of a vector multiply run accepted at edge %0d, due at %0d with %0d lanes",
                       where, k, tag_edge[tags[k]], due, BUILT_LANES));
    end
    cycles = tag_edge[tags[count - 1]] - tag_edge[tags[0]] + 1;
    $display("%s: vmul run: %0d bundles in %0d cycles, %0d of them VMUL or VMULC, %0d lanes", where, count, cycles,
             multiplies, BUILT_LANES);

    for (int q = 0; q < 32; q++)
      void'(queue_bundle(store_bundle(write_base + 256 + 4 * q, q)));
    wait_quiet();
    for (int k = 0; k < 64 && k < count; k++)
      void'(queue_bundle(single_sout(write_base + 4 * k)));
    for (int q = 0; q < 32; q++)
      void'(queue_bundle(single_sout(write_base + 256 + 4 * q)));
    wait_quiet();
  endtask

  // MULTIPLY RESULT DISTANCES
  // A vector multiply writes its chain result to a quarter and to a quad with WB. A consumer
  // follows at 1 to 10 bundles, with NOP or vector multiply bundles between: a VMUL (mul_a),
  // a VMULC (mul_b), a PASS and a VMUL with bfy_r, an ST and an LD of the quad. The model
  // gives the value each consumer sees, and it must switch from the old to the new value at
  // the distance in edges that the interface specification gives for the lane count.
  task automatic multiply_distances(int read_quads, int write_base);
    int produced = 20;
    int consumed = 21;
    int cases = 0;
    int newer = 0;
    for (int kind = 0; kind < 6; kind++)
      for (int filler = 0; filler < 2; filler++)
        for (int distance = 1; distance <= 10; distance++) begin
          int          quad = write_base + 4 * (cases % 32);
          int          result_quad = write_base + 128 + 4 * (cases % 32);
          int          producer;
          int          consumer;
          int          edges;
          int          chain_edge;
          int          wb_edge;
          bit          fresh;
          logic [31:0] old_data[4];
          logic [31:0] seen[4];
          bit          seen_known[4];
          vdsp_flight  made;
          vdsp_flight  used;
          fields_t     f;

          // old values in the quarter and the quad
          void'(queue_bundle(load_bundle(4 * rand_below(read_quads), produced)));
          void'(queue_bundle(store_bundle(quad, rand_below(8))));
          wait_quiet();
          for (int i = 0; i < 4; i++)
            old_data[i] = (kind == 5) ? model.mem[quad + i] : model.rf[produced][i];

          f = no_fields();
          f.mul_op = (cases % 2) ? MUL_VMULC : MUL_VMUL;
          f.mul_asrc = 1;
          f.mul_a = rand_below(8);
          f.mul_b = 8 + rand_below(8);
          f.bfy_wen = 1;
          f.bfy_dst = produced;
          f.ls1_op = LS1_WB;
          f.ls1_imm = quad;
          producer = queue_bundle(pack(f));
          for (int k = 1; k < distance; k++) begin
            fields_t g = no_fields();
            if (filler) begin
              g.mul_op = (k % 2) ? MUL_VMULC : MUL_VMUL;
              g.mul_asrc = 1;
              g.mul_a = rand_below(16);
              g.mul_b = rand_below(16);
              g.bfy_wen = 1;
              g.bfy_dst = 30;
            end
            void'(queue_bundle(pack(g)));
          end

          f = no_fields();
          f.mul_asrc = 1;
          f.mul_a = rand_below(8);
          f.mul_b = 8 + rand_below(8);
          f.bfy_wen = 1;
          f.bfy_dst = consumed;
          f.ls1_op = LS1_WB;
          f.ls1_imm = result_quad;
          case (kind)
            0: begin f.mul_op = MUL_VMUL;  f.mul_a = produced; end
            1: begin f.mul_op = MUL_VMULC; f.mul_b = produced; end
            2: begin f.mul_op = MUL_PASS;  f.bfy_op = BFY_ADD; f.bfy_r = produced; end
            3: begin f.mul_op = MUL_VMUL;  f.bfy_op = BFY_SUB; f.bfy_r = produced; end
            4: f = unpack(store_bundle(result_quad, produced));
            default: f = unpack(load_bundle(quad, consumed));
          endcase
          consumer = queue_bundle(pack(f));
          wait_quiet();

          // the value that the consumer saw, against the distance rule
          made = tag_flight[producer];
          used = tag_flight[consumer];
          edges = tag_edge[consumer] - tag_edge[producer];
          chain_edge = model.lanes3 ? 10 : 9;
          wb_edge = model.lanes3 ? 11 : 10;
          case (kind)
            0: fresh = (edges + 3 >= chain_edge);
            1: fresh = (edges + 3 >= chain_edge);
            2: fresh = (edges + 5 >= chain_edge);
            3: fresh = (edges + (model.lanes3 ? 6 : 5) >= chain_edge);
            4: fresh = (edges + 7 >= chain_edge);
            default: fresh = (edges + 3 > wb_edge);
          endcase
          for (int i = 0; i < 4; i++) begin
            case (kind)
              0: begin seen[i] = used.op_a[i]; seen_known[i] = used.op_a_known[i]; end
              1: begin seen[i] = used.op_b[i]; seen_known[i] = used.op_b_known[i]; end
              2, 3: begin seen[i] = used.op_r[i]; seen_known[i] = used.op_r_known[i]; end
              4: begin seen[i] = used.store[i]; seen_known[i] = used.store_known[i]; end
              default: begin seen[i] = used.rd[i]; seen_known[i] = used.rd_known[i]; end
            endcase
            if (!seen_known[i] || seen[i] !== (fresh ? made.chain[i] : old_data[i]))
              fail($sformatf("bench model: consumer kind %0d at %0d edges from a vector multiply saw %h, the %s value is %h",
                             kind, edges, seen[i], fresh ? "new" : "old", fresh ? made.chain[i] : old_data[i]));
          end
          newer += fresh;
          cases++;

          if (kind == 5) begin
            void'(queue_bundle(store_bundle(result_quad, consumed)));
            wait_quiet();
          end
          void'(queue_bundle(single_sout(quad)));
          void'(queue_bundle(single_sout(result_quad)));
          wait_quiet();
        end
    $display("multiply distances: %0d cases, %0d of them see the new value", cases, newer);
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

  // MULTIPLY BUNDLES WITH A WRITE SLOT
  // Quarters 0 to 15 hold quads 0 to 15, so any two of them differ.
  task automatic load_distinct_quarters();
    init_memory(16);
    for (int q = 0; q < 16; q++)
      void'(queue_bundle(load_bundle(4 * q, q)));
    wait_quiet();
  endtask

  function automatic bit same_quad(logic [31:0] a[4], logic [31:0] b[4]);
    for (int i = 0; i < 4; i++)
      if (a[i] !== b[i])
        return 0;
    return 1;
  endfunction

  function automatic fields_t multiply_with_chain(int op, int destination);
    fields_t f = no_fields();
    f.mul_op = op;
    f.mul_asrc = 1;
    f.mul_a = rand_below(4);
    f.mul_b = rand_below(4);
    f.bfy_wen = 1;
    f.bfy_dst = destination;
    return f;
  endfunction

  function automatic bundle_t sin_with(bit multiply, int sin_next, int quad);
    fields_t f = multiply ? multiply_with_chain(MUL_VMUL, 28 + rand_below(4)) : no_fields();
    f.ls1_op = LS1_SIN;
    f.ls1_imm = quad;
    f.sin_next = sin_next;
    return pack(f);
  endfunction

  // Strings as arguments, so that a shorter text is not padded to the longer one
  function automatic string choose_text(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic string sin_kind(bit multiply);
    return multiply ? "VMUL bundle with SIN" : "plain SIN";
  endfunction

  // A VMUL or VMULC stores a quad, and an LD of the quad follows 7 or 8 edges later after a
  // bundle_valid gap or NOP bundles. The three-lane option moves only the chain, so the store
  // lands at E10 and the LD returns the old data at 7 and the stored data at 8.
  task automatic multiply_store_load();
    for (int variant = 0; variant < 4; variant++) begin
      int          distance = 7 + variant % 2;
      bit          nops = variant / 2;
      int          quad = 1024 + 16 * variant;
      int          readback = 1536 + 16 * variant;
      int          new_source = 8 + variant;
      int          destination = 16 + variant;
      int          chained = 20 + variant;
      int          writer;
      int          reader;
      logic [31:0] old_data[4];
      logic [31:0] new_data[4];
      fields_t     f;

      void'(queue_bundle(store_bundle(quad, 4 + variant)));
      wait_quiet();
      for (int i = 0; i < 4; i++) begin
        old_data[i] = model.mem[quad + i];
        new_data[i] = model.rf[new_source][i];
      end
      if (same_quad(old_data, new_data))
        fail("multiply store and load: the old and the stored data are the same, so the case shows nothing");

      f = multiply_with_chain(nops ? MUL_VMULC : MUL_VMUL, chained);
      f.ls1_op = LS1_ST;
      f.ls1_imm = quad;
      f.ls1_src = new_source;
      writer = queue_bundle(pack(f));
      if (nops) begin
        for (int k = model.lanes3 ? 2 : 1; k < distance; k++)
          void'(queue_bundle(nop_bundle()));
        reader = queue_bundle(load_bundle(quad, destination));
      end else begin
        reader = queue_bundle(load_bundle(quad, destination), distance - 1);
      end
      wait_quiet();

      if (tag_edge[reader] - tag_edge[writer] != distance)
        fail($sformatf("multiply store and load: LD accepted %0d edges after the multiply bundle, due at %0d with %0d lanes",
                       tag_edge[reader] - tag_edge[writer], distance, BUILT_LANES));
      for (int i = 0; i < 4; i++)
        if (!model.rf_known[destination][i] || model.rf[destination][i] !== ((distance >= 8) ? new_data[i] : old_data[i]))
          fail($sformatf("bench model: LD at %0d edges after a multiply bundle with ST got %h in lane %0d, the %s data is %h",
                         distance, model.rf[destination][i], i, choose_text(distance >= 8, "stored", "old"),
                         (distance >= 8) ? new_data[i] : old_data[i]));

      void'(queue_bundle(store_bundle(readback, destination)));
      void'(queue_bundle(store_bundle(readback + 4, chained)));
      wait_quiet();
      void'(queue_bundle(single_sout(quad)));
      void'(queue_bundle(single_sout(readback)));
      void'(queue_bundle(single_sout(readback + 4)));
      wait_quiet();
      $display("multiply store and load: LD %0d edges after a %s bundle with ST, %s, %0d lanes", tag_edge[reader] - tag_edge[writer],
               choose_text(nops, "VMULC", "VMUL"), choose_text(nops, "NOP bundles between", "bundle_valid gap"), BUILT_LANES);
    end
  endtask

  // A PASS writes a quarter with the chain at E9, and a VMUL or VMULC one or two edges later
  // stores that quarter. Its ST data read sees writes at E7 like any bundle's, so the store
  // takes the old value at 1 and the chain result at 2.
  task automatic multiply_store_source();
    for (int variant = 0; variant < 4; variant++) begin
      int          distance = 1 + variant % 2;
      int          source = 12 + variant;
      int          quad = 1088 + 16 * variant;
      int          readback = 1600 + 16 * variant;
      int          chained = 24 + variant;
      int          producer;
      int          consumer;
      logic [31:0] old_data[4];
      logic [31:0] expected;
      vdsp_flight  made;
      vdsp_flight  used;
      fields_t     f;

      for (int i = 0; i < 4; i++)
        old_data[i] = model.rf[source][i];
      f = no_fields();
      f.mul_asrc = 1;
      f.mul_a = 4 + variant;
      f.bfy_shift = 1;
      f.bfy_wen = 1;
      f.bfy_dst = source;
      producer = queue_bundle(pack(f));
      for (int k = 1; k < distance; k++)
        void'(queue_bundle(nop_bundle()));
      f = multiply_with_chain((variant / 2) ? MUL_VMULC : MUL_VMUL, chained);
      f.ls1_op = LS1_ST;
      f.ls1_imm = quad;
      f.ls1_src = source;
      consumer = queue_bundle(pack(f));
      wait_quiet();

      made = tag_flight[producer];
      used = tag_flight[consumer];
      if (tag_edge[consumer] - tag_edge[producer] != distance)
        fail($sformatf("multiply store source: multiply bundle accepted %0d edges after the PASS, due at %0d",
                       tag_edge[consumer] - tag_edge[producer], distance));
      if (same_quad(old_data, made.chain))
        fail("multiply store source: the old value and the chain result are the same, so the case shows nothing");
      for (int i = 0; i < 4; i++) begin
        expected = (distance >= 2) ? made.chain[i] : old_data[i];
        if (!used.store_known[i] || used.store[i] !== expected)
          fail($sformatf("bench model: ST of a multiply bundle %0d edges after a chain write got %h in lane %0d, the %s value is %h",
                         distance, used.store[i], i, choose_text(distance >= 2, "new", "old"), expected));
      end

      void'(queue_bundle(store_bundle(readback, source)));
      void'(queue_bundle(store_bundle(readback + 4, chained)));
      wait_quiet();
      void'(queue_bundle(single_sout(quad)));
      void'(queue_bundle(single_sout(readback)));
      void'(queue_bundle(single_sout(readback + 4)));
      wait_quiet();
      $display("multiply store source: %s bundle storing a quarter %0d edges after its chain write, %0d lanes",
               choose_text(variant / 2, "VMULC", "VMUL"), tag_edge[consumer] - tag_edge[producer], BUILT_LANES);
    end
  endtask

  // A VMUL bundle with SIN takes its beat at E8 and writes it at E10, so an SOUT of the quad
  // 7 edges later returns the old data and one 8 edges later the beat.
  task automatic multiply_sin_write();
    for (int variant = 0; variant < 2; variant++) begin
      int          distance = 7 + variant;
      int          quad = 1152 + 16 * variant;
      int          writer;
      int          reader;
      beat_t       beat;
      logic [31:0] old_data[4];
      logic [31:0] expected;
      vdsp_flight  used;

      void'(queue_bundle(store_bundle(quad, 8 + variant)));
      wait_quiet();
      for (int i = 0; i < 4; i++)
        old_data[i] = model.mem[quad + i];
      beat = rand_beat();
      queue_frame_beat(beat);
      wait_in_queue();
      writer = queue_bundle(sin_with(1, 0, quad));
      reader = queue_bundle(single_sout(quad), distance - 1);
      wait_quiet();

      used = tag_flight[reader];
      if (tag_edge[reader] - tag_edge[writer] != distance)
        fail($sformatf("multiply SIN write: SOUT accepted %0d edges after the multiply bundle, due at %0d",
                       tag_edge[reader] - tag_edge[writer], distance));
      for (int i = 0; i < 4; i++) begin
        expected = (distance >= 8) ? beat[32*i +: 32] : old_data[i];
        if (!used.rd_known[i] || used.rd[i] !== expected)
          fail($sformatf("bench model: SOUT at %0d edges after a VMUL bundle with SIN got %h in lane %0d, the %s data is %h",
                         distance, used.rd[i], i, choose_text(distance >= 8, "new", "old"), expected));
      end
      void'(queue_bundle(single_sout(quad)));
      wait_quiet();
    end
  endtask

  // An unhinted SIN finds the input FIFO empty, and its beat enters the FIFO at E0 + arrival.
  // The beat is taken at E8, so an arrival at E8 or later underruns and leaves the beat for
  // the next SIN, which stores it one quad higher.
  task automatic sin_arrival(bit multiply, int arrival, int quad);
    int    tag;
    int    drain;
    bit    late;
    beat_t beat;

    wait_quiet();
    if (model.in_fifo.size() != 0 || model.underrun)
      fail($sformatf("%s arrival case: input FIFO or underrun flag not clear at the start", sin_kind(multiply)));
    late = (arrival >= 8);
    beat = rand_beat();
    tag = queue_bundle(sin_with(multiply, 0, quad));
    while (!tag_edge.exists(tag))
      @(posedge clk);
    while (cycle < tag_edge[tag] + arrival - 1)
      @(posedge clk);
    queue_frame_beat(beat);
    wait_in_queue();
    wait_quiet();

    if (last_in_edge != tag_edge[tag] + arrival)
      fail($sformatf("%s arrival case: beat entered at E%0d, due at E%0d", sin_kind(multiply), last_in_edge - tag_edge[tag], arrival));
    for (int i = 0; i < 4; i++)
      if (tag_flight[tag].store[i] !== (late ? 32'h0 : beat[32*i +: 32]))
        fail($sformatf("bench model: %s with its beat at E%0d wrote %h in lane %0d", sin_kind(multiply), arrival,
                       tag_flight[tag].store[i], i));
    if (model.underrun != late)
      fail($sformatf("bench model: %s with its beat at E%0d, underrun %b", sin_kind(multiply), arrival, model.underrun));
    check_status($sformatf("%s with its beat at E%0d", sin_kind(multiply), arrival));
    if (late) begin
      clear_status(STATUS_UNDERRUN);
      drain = queue_bundle(sin_bundle(0, 0, 0, quad + 4, 0));
      wait_quiet();
      for (int i = 0; i < 4; i++)
        if (tag_flight[drain].store[i] !== beat[32*i +: 32])
          fail($sformatf("bench model: the beat left by a late %s did not reach the next SIN", sin_kind(multiply)));
      void'(queue_bundle(single_sout(quad + 4)));
    end
    void'(queue_bundle(single_sout(quad)));
    wait_quiet();
  endtask

  // A hinted SIN waits for a beat. The edges from the beat to the SIN must not depend on a
  // multiply in the bundle.
  task automatic sin_hint_wait(bit multiply, int quad, output int delay);
    int tag;
    wait_quiet();
    void'(queue_bundle(nop_bundle(1, 0)));
    tag = queue_bundle(sin_with(multiply, 0, quad));
    wait_cycles(20);
    if (tag_edge.exists(tag))
      fail($sformatf("%s accepted with sin_next set and no beat in the input FIFO", sin_kind(multiply)));
    queue_frame_beat(rand_beat());
    wait_quiet();
    delay = -1;
    if (!tag_edge.exists(tag))
      fail($sformatf("%s not accepted after its beat arrived", sin_kind(multiply)));
    else
      delay = tag_edge[tag] - last_in_edge;
    void'(queue_bundle(single_sout(quad)));
    wait_quiet();
  endtask

  // Six hinted SIN bundles with beats three to six cycles apart, so that the beats and not a
  // multiply's hold set the pace. Acceptance edges are counted from the hinting NOP.
  task automatic sin_paced_run(bit multiply, int quad_base, output int offsets[6]);
    int first;
    int tags[6];
    wait_quiet();
    first = queue_bundle(nop_bundle(1, 0));
    for (int k = 0; k < 6; k++) begin
      queue_frame_beat(rand_beat(), 3 + k % 4);
      tags[k] = queue_bundle(sin_with(multiply, k < 5, quad_base + 4 * k));
    end
    wait_quiet();
    for (int k = 0; k < 6; k++)
      offsets[k] = tag_edge.exists(tags[k]) ? tag_edge[tags[k]] - tag_edge[first] : -1;
    for (int k = 0; k < 6; k++)
      void'(queue_bundle(single_sout(quad_base + 4 * k)));
    wait_quiet();
  endtask

  task automatic multiply_sin_credits();
    int delay[2];
    int offsets[2][6];
    for (int arrival = 7; arrival <= 9; arrival++)
      for (int multiply = 0; multiply < 2; multiply++)
        sin_arrival(multiply, arrival, 1216 + 32 * (arrival - 7) + 8 * multiply);
    for (int multiply = 0; multiply < 2; multiply++)
      sin_hint_wait(multiply, 1312 + 4 * multiply, delay[multiply]);
    if (delay[1] != delay[0])
      fail($sformatf("hinted VMUL bundle with SIN accepted %0d edges after its beat, a plain SIN %0d", delay[1], delay[0]));
    for (int multiply = 0; multiply < 2; multiply++)
      sin_paced_run(multiply, 1344 + 32 * multiply, offsets[multiply]);
    for (int k = 0; k < 6; k++)
      if (offsets[1][k] != offsets[0][k])
        fail($sformatf("hinted SIN run: VMUL bundle %0d with SIN accepted at %0d edges, a plain SIN at %0d",
                       k, offsets[1][k], offsets[0][k]));
    $display("multiply SIN credits: hinted wait %0d edges, paced run at %0d %0d %0d %0d %0d %0d edges, %0d lanes",
             delay[1], offsets[1][0], offsets[1][1], offsets[1][2], offsets[1][3], offsets[1][4], offsets[1][5], BUILT_LANES);
  endtask

  // CHAIN WRITES BEHIND A MULTIPLY
  // A VMUL or VMULC and a PASS offered right behind it write one quarter with the chain and
  // one quad with WB. With three lanes the PASS is due two edges after the multiply, or the
  // two chains would meet on write port 1. An ST of the quarter at the edge after the PASS and
  // an LD of the quad seven edges after it fall between the two writes at both lane counts.
  task automatic chain_behind_multiply();
    for (int variant = 0; variant < 2; variant++) begin
      int         quarter = 28 + variant;
      int         destination = 26 + variant;
      int         quad = 1792 + 16 * variant;
      int         between = 1856 + 16 * variant;
      int         readback = 1888 + 16 * variant;
      int         multiply;
      int         passed;
      int         stored;
      int         loaded;
      vdsp_flight first;
      vdsp_flight second;
      fields_t    f;

      f = no_fields();
      f.mul_op = variant ? MUL_VMULC : MUL_VMUL;
      f.mul_asrc = 1;
      f.mul_a = rand_below(8);
      f.mul_b = 8 + rand_below(8);
      f.bfy_op = variant ? BFY_ADD : BFY_PASS;
      f.bfy_r = 16 + rand_below(8);
      f.bfy_wen = 1;
      f.bfy_dst = quarter;
      f.ls1_op = LS1_WB;
      f.ls1_imm = quad;
      multiply = queue_bundle(pack(f));
      f = no_fields();
      f.mul_asrc = 1;
      f.mul_a = 8 + rand_below(8);
      f.bfy_shift = 1;
      f.bfy_wen = 1;
      f.bfy_dst = quarter;
      f.ls1_op = LS1_WB;
      f.ls1_imm = quad;
      passed = queue_bundle(pack(f));
      stored = queue_bundle(store_bundle(between, quarter));
      for (int k = 0; k < 5; k++)
        void'(queue_bundle(nop_bundle()));
      loaded = queue_bundle(load_bundle(quad, destination));
      wait_quiet();

      if (tag_edge[passed] - tag_edge[multiply] != (model.lanes3 ? 2 : 1))
        fail($sformatf("PASS behind a %s accepted %0d edges after it, due at %0d with %0d lanes",
                       choose_text(variant, "VMULC", "VMUL"), tag_edge[passed] - tag_edge[multiply], model.lanes3 ? 2 : 1, BUILT_LANES));
      if (tag_edge[stored] != tag_edge[passed] + 1 || tag_edge[loaded] != tag_edge[passed] + 7)
        fail($sformatf("chain behind a multiply: ST and LD accepted %0d and %0d edges after the PASS, due at 1 and 7",
                       tag_edge[stored] - tag_edge[passed], tag_edge[loaded] - tag_edge[passed]));

      first = tag_flight[multiply];
      second = tag_flight[passed];
      if (same_quad(first.chain, second.chain))
        fail("chain behind a multiply: both chain results are the same, so the order shows nothing");
      for (int i = 0; i < 4; i++) begin
        if (!tag_flight[stored].store_known[i] || tag_flight[stored].store[i] !== first.chain[i])
          fail($sformatf("bench model: ST between the two chain writes got %h in lane %0d, the multiply's result is %h",
                         tag_flight[stored].store[i], i, first.chain[i]));
        if (!tag_flight[loaded].rd_known[i] || tag_flight[loaded].rd[i] !== first.chain[i])
          fail($sformatf("bench model: LD between the two WB writes got %h in lane %0d, the multiply's result is %h",
                         tag_flight[loaded].rd[i], i, first.chain[i]));
        if (!model.rf_known[quarter][i] || model.rf[quarter][i] !== second.chain[i]
            || !model.mem_known[quad + i] || model.mem[quad + i] !== second.chain[i])
          fail($sformatf("bench model: lane %0d of the quarter and the quad after both writes are %h and %h, the PASS result is %h",
                         i, model.rf[quarter][i], model.mem[quad + i], second.chain[i]));
      end

      void'(queue_bundle(store_bundle(readback, quarter)));
      void'(queue_bundle(store_bundle(readback + 4, destination)));
      wait_quiet();
      void'(queue_bundle(single_sout(quad)));
      void'(queue_bundle(single_sout(between)));
      void'(queue_bundle(single_sout(readback)));
      void'(queue_bundle(single_sout(readback + 4)));
      wait_quiet();
      $display("chain behind a multiply: PASS accepted %0d edges after the %s, ST at %0d and LD at %0d edges after the PASS, %0d lanes",
               tag_edge[passed] - tag_edge[multiply], choose_text(variant, "VMULC", "VMUL"), tag_edge[stored] - tag_edge[passed],
               tag_edge[loaded] - tag_edge[passed], BUILT_LANES);
    end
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

    // multiply bundles with a write slot
    load_distinct_quarters();
    multiply_store_load();
    multiply_store_source();
    multiply_sin_write();
    multiply_sin_credits();
    check_status("multiply bundles with a write slot");
  endtask

  task automatic test_hazards();
    init_memory(512);
    lane_cases();
    store_load_distances();
    vmul_back_to_back();
    multiply_run("hazards", 64, 0, 256, 1280);
    multiply_run("hazards", 96, 1, 256, 1280);
    multiply_distances(256, 1280);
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

  // REFUSED TRANSFERS
  // The ID read leaves hrdata non-zero, so that the refused read has to clear it.
  task automatic refused_shape_case(logic [31:0] place, logic [31:0] mask, int size, int offset, bit read_first);
    logic [31:0]  value = rand_word();
    logic [31:0]  later = rand_word();
    vdsp_bus_item item;

    void'(bus_check(REG_ID, ID_VALUE));
    void'(bus_write(place, value));
    if (read_first)
      void'(bus_put(vdsp_bus_item::READ, place + offset, 0, size));
    void'(bus_put(vdsp_bus_item::WRITE, place + offset, ~value, size));
    if (!read_first)
      void'(bus_put(vdsp_bus_item::READ, place + offset, 0, size));
    void'(bus_check(place, value, mask));
    void'(bus_put(read_or_write(), place + offset, ~later, size));
    item = bus_write(place, later);
    item.no_wait = 1;
    void'(bus_check(place, later, mask));
  endtask

  task automatic refused_shapes();
    logic [31:0] places[3];
    logic [31:0] masks[3];
    int          row = rand_below(256);

    places = '{REG_CONFIG, REG_FRAME, REG_TWIDDLE + 4 * row};
    masks = '{32'h7, 32'h1FF, 32'hFFFF_FFFF};
    for (int shape = 0; shape < 10; shape++)
      foreach (places[p])
        if (shape < 7)
          refused_shape_case(places[p], masks[p], other_size(shape), 0, (shape + p) % 2);
        else
          refused_shape_case(places[p], masks[p], 2, shape - 6, (shape + p) % 2);
    for (int k = 0; k < 16; k++)
      refused_shape_case(places[k % 3], masks[k % 3], other_size(rand_below(7)), 1 + rand_below(3), k % 2);
    bus_sync();
  endtask

  task automatic refused_idle_and_cancel();
    logic [31:0]  value;
    vdsp_bus_item item;

    // cancelled after ERROR
    for (int k = 0; k < 4; k++) begin
      value = rand_word();
      void'(bus_write(REG_FRAME, value));
      void'(bus_refuse(read_or_write(), REG_FRAME, ~value));
      item = bus_put((k % 2) ? vdsp_bus_item::READ : vdsp_bus_item::WRITE, REG_FRAME, ~value);
      item.cancel_on_error = 1;
      void'(bus_check(REG_FRAME, value, 32'h1FF));
      bus_sync();
      if (!item.cancelled)
        fail("the transfer behind a refused one was not cancelled: no ERROR first cycle seen");
    end

    // IDLE and BUSY of every shape
    for (int size = 0; size < 8; size++)
      for (int offset = 0; offset < 4; offset++) begin
        item = bus_put(vdsp_bus_item::IDLE, REG_CONFIG + offset, 0, size);
        item.idle_before = rand_below(2);
      end
    void'(bus_check(REG_CONFIG, config_expect, 32'h7));

    // address phase held by another slave
    for (int k = 0; k < 6; k++) begin
      value = rand_word();
      void'(bus_write(REG_CONFIG, value));
      item = bus_put(vdsp_bus_item::OTHER, 32'h1000_0000 + k, 0, other_size(rand_below(7)));
      item.other_wait = 1 + rand_below(4);
      void'(bus_refuse(read_or_write(), REG_CONFIG, ~value));
      void'(bus_check(REG_CONFIG, value, 32'h7));
    end
    bus_sync();
  endtask

  task automatic refused_mix(int count);
    logic [31:0]  places[4];
    logic [31:0]  masks[4];
    logic [31:0]  expected[4];
    vdsp_bus_item item;

    places = '{REG_CONFIG, REG_FRAME, REG_TWIDDLE + 4 * rand_below(256), 32'h010};
    masks = '{32'h7, 32'h1FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    expected = '{0, 0, 0, 0};
    for (int p = 0; p < 3; p++) begin
      expected[p] = rand_word();
      void'(bus_write(places[p], expected[p]));
    end
    for (int k = 0; k < count; k++) begin
      int          p = rand_below(4);
      logic [31:0] alias_addr = places[p] | ((rand_below(4) == 0) ? rand_word() & 32'hFFFF_F800 : 32'h0);
      case (rand_below(5))
        0: begin
          item = bus_write(alias_addr, rand_word());
          if (p < 3)
            expected[p] = item.data;
        end
        1: item = bus_check(alias_addr, expected[p], masks[p]);
        2: item = bus_put(vdsp_bus_item::IDLE, alias_addr | 32'(rand_below(4)), 0, rand_below(8));
        default: item = bus_refuse(read_or_write(), alias_addr, rand_word());
      endcase
      item.idle_before = (rand_below(3) == 0) ? 1 + rand_below(2) : 0;
    end
    for (int p = 0; p < 4; p++)
      void'(bus_check(places[p], expected[p], masks[p]));
    bus_sync();
  endtask

  // During a transform a table write waits for a cycle with no twiddle read, so table writes
  // fill the write queue and a table read waits. Each table write rewrites the word that the
  // table holds, so the transform sees the same table either way. In the first stages the
  // twiddle banks have idle cycles, so the later rounds give the long waits.
  task automatic refused_behind_waits(bit unmapped = 0);
    int           rows[10];
    logic [31:0]  frames[2];
    vdsp_bus_item last_write;
    vdsp_bus_item table_read;
    int           full_seen = 0;
    int           longest_read = 0;

    load_twiddle();
    queue_transform(0);
    wait_butterflies(0);
    for (int round = 0; round < 4; round++) begin
      wait_butterflies(60 + 512 * round);
      foreach (rows[k])
        rows[k] = rand_below(256);
      frames[0] = rand_word();
      frames[1] = rand_word();
      for (int k = 0; k < 8; k++)
        void'(bus_write(REG_TWIDDLE + 4 * rows[k], model.table_word[rows[k]]));
      void'(bus_write(REG_FRAME, frames[0]));
      void'(bus_write(REG_TWIDDLE + 4 * rows[8], model.table_word[rows[8]]));
      last_write = bus_write(REG_FRAME, frames[1]);
      if (unmapped)
        void'(bus_unmapped(read_or_write(), unmapped_address(), ~frames[1]));
      else
        void'(bus_refuse(read_or_write(), REG_FRAME, ~frames[1]));
      table_read = bus_check(REG_TWIDDLE + 4 * rows[9], model.table_word[rows[9]]);
      if (unmapped)
        void'(bus_unmapped(read_or_write(), unmapped_address(), ~model.table_word[rows[9]]));
      else
        void'(bus_refuse(read_or_write(), REG_TWIDDLE + 4 * rows[9], ~model.table_word[rows[9]]));
      void'(bus_check(REG_FRAME, frames[1], 32'h1FF));
      void'(bus_check(REG_TWIDDLE + 4 * rows[9], model.table_word[rows[9]]));
      bus_sync();
      full_seen += (last_write.wait_cycles > 0);
      longest_read = (table_read.wait_cycles > longest_read) ? table_read.wait_cycles : longest_read;
    end
    if (full_seen == 0)
      fail($sformatf("no write before %s transfer found the write queue full", unmapped ? "an unmapped" : "a refused"));
    if (longest_read < 16)
      fail($sformatf("the longest table read in a transform waited %0d cycles, no longer than outside one", longest_read));
    $display("%s transfers: %0d of 4 behind a write that waited for a full queue, longest table read before one %0d cycles",
             unmapped ? "unmapped" : "refused", full_seen, longest_read);
    wait_transform();
    void'(bus_write(REG_FRAME, 511));
    bus_sync();
  endtask

  task automatic refused_transfers();
    int refused_before = bus_refused;
    refused_shapes();
    refused_idle_and_cancel();
    refused_mix(300);
    refused_behind_waits();
    void'(bus_write(REG_CONFIG, 0));
    bus_sync();
    $display("registers: %0d refused transfers", bus_refused - refused_before);
  endtask

  // UNMAPPED OFFSETS
  // An ID read first leaves hrdata non-zero. The unmapped transfers meet a posted write and a
  // read that waits for the core, and the reads after them must return their own words.
  task automatic unmapped_case(logic [31:0] addr, bit read_first);
    logic [31:0]  value = rand_word() & 32'h7;
    vdsp_bus_item item;

    void'(bus_check(REG_ID, ID_VALUE));
    item = bus_write(REG_CONFIG, value);
    item.no_wait = 1;
    void'(bus_unmapped(read_first ? vdsp_bus_item::READ : vdsp_bus_item::WRITE, addr, ~value));
    void'(bus_unmapped(read_first ? vdsp_bus_item::WRITE : vdsp_bus_item::READ, addr, ~value));
    void'(bus_check(REG_CONFIG, value, 32'h7));
    void'(bus_check(REG_ID, ID_VALUE));
    void'(bus_unmapped(vdsp_bus_item::READ, addr));
    void'(bus_check(REG_ID, ID_VALUE));
  endtask

  task automatic unmapped_offsets();
    logic [31:0] offsets[9] = '{32'h010, 32'h020, 32'h040, 32'h080, 32'h100, 32'h200, 32'h3FC, 32'h014, 32'h3F0};

    // every bit of haddr[9:4] alone, both ends of the range, then aliases and random words
    foreach (offsets[k])
      unmapped_case(offsets[k], k % 2);
    foreach (offsets[k])
      unmapped_case(offsets[k] | (rand_word() & 32'hFFFF_F800), (k + 1) % 2);
    for (int k = 0; k < 8; k++)
      unmapped_case(unmapped_address(), k % 2);
    void'(bus_write(REG_CONFIG, 0));
    bus_sync();
  endtask

  task automatic mapped_neighbours();
    logic [31:0] frame_value = rand_word();
    logic [31:0] words[2];

    // 0x00C and 0x400 border the unmapped range, 0x7FC ends the window
    void'(bus_write(REG_FRAME, frame_value));
    void'(bus_check(REG_FRAME, frame_value, 32'h1FF));
    words = '{rand_word(), rand_word()};
    void'(bus_write(REG_TWIDDLE, words[0]));
    void'(bus_write(REG_TWIDDLE + 4 * 255, words[1]));
    void'(bus_check(REG_TWIDDLE, words[0]));
    void'(bus_check(REG_TWIDDLE + 4 * 255, words[1]));

    // aliases above 0x7FF
    void'(bus_check(32'hFFFF_F80C, frame_value, 32'h1FF));
    void'(bus_check(32'h8000_0C00, words[0]));
    void'(bus_write(32'h2468_0FFC, ~words[1]));
    void'(bus_check(REG_TWIDDLE + 4 * 255, ~words[1]));
    void'(bus_unmapped(vdsp_bus_item::READ, 32'hFFFF_F810));
    void'(bus_unmapped(vdsp_bus_item::WRITE, 32'h8000_0BFC, ~frame_value));
    void'(bus_unmapped(vdsp_bus_item::READ, 32'h1357_9A00));
    void'(bus_unmapped(vdsp_bus_item::WRITE, 32'hFFFF_F810, ~frame_value));
    void'(bus_check(REG_FRAME, frame_value, 32'h1FF));
    void'(bus_check(32'h8000_0C00, words[0]));
    void'(bus_write(REG_TWIDDLE, model.table_word[0]));
    void'(bus_write(REG_TWIDDLE + 4 * 255, model.table_word[255]));
    void'(bus_write(REG_FRAME, 511));
    bus_sync();
  endtask

  // One ERROR response for a transfer that is both unmapped and not an aligned word
  task automatic unmapped_shapes();
    void'(bus_check(REG_ID, ID_VALUE));
    void'(bus_unmapped(vdsp_bus_item::READ, 32'h011));
    void'(bus_unmapped(vdsp_bus_item::WRITE, 32'h212, 32'hFFFF_FFFF, 1));
    void'(bus_unmapped(vdsp_bus_item::READ, 32'h3FF, 0, 0));
    void'(bus_unmapped(vdsp_bus_item::WRITE, 32'h010, 32'hFFFF_FFFF, 3));
    void'(bus_check(REG_ID, ID_VALUE));
    void'(bus_unmapped(vdsp_bus_item::READ, 32'h200, 0, 1));
    for (int k = 0; k < 12; k++)
      void'(bus_refuse(read_or_write(), unmapped_address(), rand_word()));
    void'(bus_check(REG_CONFIG, config_expect, 32'h7));
    void'(bus_check(REG_FRAME, frame_expect, 32'h1FF));
    bus_sync();
  endtask

  // After the first butterflies of stage 5 every butterfly reads a twiddle bank, so a table
  // write waits at the core until the transform ends. With one more write held at the core
  // interface, the crossing and the hold register take a fixed number of writes with no wait
  // state. STATUS writes of 0 among them must take the same places as FRAME writes, and
  // unmapped writes between them must take none.
  localparam int PLACES_FRAME = 0;
  localparam int PLACES_STATUS = 1;
  localparam int PLACES_UNMAPPED = 2;

  task automatic queue_places(int mix, output int places);
    vdsp_bus_item writes[$];
    vdsp_bus_item shown[$];
    logic [31:0]  last_frame;
    int           row = rand_below(256);

    queue_transform(0);
    wait_butterflies(60 + 512 * 5);
    void'(bus_write(REG_TWIDDLE + 4 * row, model.table_word[row]));
    repeat (16)
      @(posedge hclk);
    writes.push_back((mix == PLACES_STATUS) ? bus_filler() : bus_write(REG_FRAME, rand_word()));
    repeat (16)
      @(posedge hclk);
    for (int k = 0; k < 8; k++) begin
      last_frame = rand_word();
      writes.push_back((mix == PLACES_STATUS && k < 3) ? bus_filler() : bus_write(REG_FRAME, last_frame));
      if (mix == PLACES_UNMAPPED && k < 3)
        void'(bus_unmapped(vdsp_bus_item::WRITE, unmapped_address(), rand_word()));
    end
    void'(bus_check(REG_FRAME, last_frame, 32'h1FF));
    bus_sync();
    places = 8;
    for (int k = 8; k >= 1; k--)
      if (writes[k].wait_cycles > 0)
        places = k - 1;
    if (mix == PLACES_STATUS) begin
      shown = writes[0:3];
      check_reached(shown, "STATUS writes behind a held table write");
    end
    wait_transform();
  endtask

  task automatic filler_places();
    int places[3];
    foreach (places[mix])
      queue_places(mix, places[mix]);
    if (places[PLACES_FRAME] >= 8)
      fail("no FRAME write behind a table write held by a transform waited for room in the queue");
    if (places[PLACES_STATUS] != places[PLACES_FRAME])
      fail($sformatf("behind a held table write %0d writes were taken with no wait state with STATUS writes among them, %0d with FRAME writes alone",
                     places[PLACES_STATUS], places[PLACES_FRAME]));
    if (places[PLACES_UNMAPPED] != places[PLACES_FRAME])
      fail($sformatf("behind a held table write %0d FRAME writes were taken with no wait state with unmapped writes between them, %0d without",
                     places[PLACES_UNMAPPED], places[PLACES_FRAME]));
    $display("registers: behind a held table write %0d writes taken with no wait state, %0d with three STATUS writes among them, %0d with three unmapped writes between them",
             places[PLACES_FRAME], places[PLACES_STATUS], places[PLACES_UNMAPPED]);
    void'(bus_write(REG_FRAME, 511));
    bus_sync();
  endtask

  task automatic unmapped_transfers();
    int unmapped_before = unmapped_refused;
    unmapped_offsets();
    mapped_neighbours();
    unmapped_shapes();
    filler_places();
    refused_behind_waits(1);
    void'(bus_write(REG_CONFIG, 0));
    bus_sync();
    $display("registers: %0d unmapped transfers", unmapped_refused - unmapped_before);
  endtask

  task automatic test_registers();
    logic [31:0]  words[256];
    vdsp_bus_item item;

    // reset values and decoding
    void'(bus_check(REG_ID, ID_VALUE));
    void'(bus_check(REG_CONFIG, 0, 32'h7));
    void'(bus_check(REG_STATUS, 0, 32'hFFF));
    void'(bus_check(REG_FRAME, 511, 32'h1FF));
    void'(bus_unmapped(vdsp_bus_item::READ, 32'h010));
    void'(bus_unmapped(vdsp_bus_item::READ, 32'h014));
    void'(bus_unmapped(vdsp_bus_item::READ, 32'h100));
    void'(bus_unmapped(vdsp_bus_item::READ, 32'h3FC));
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
    void'(bus_unmapped(vdsp_bus_item::WRITE, 32'h010, 32'hFFFF_FFFF));
    void'(bus_unmapped(vdsp_bus_item::WRITE, 32'h3FC, 32'hFFFF_FFFF));
    void'(bus_unmapped(vdsp_bus_item::READ, 32'h010));
    void'(bus_unmapped(vdsp_bus_item::READ, 32'h3FC));
    void'(bus_check(REG_CONFIG, 3, 32'h7));
    void'(bus_check(REG_FRAME, 32'h1FF, 32'h1FF));
    bus_sync();

    // narrow write and IDLE with hsel
    item = bus_write(REG_CONFIG, 32'h6, other_size(rand_below(7)));
    item = bus_put(vdsp_bus_item::IDLE, REG_CONFIG);
    void'(bus_check(REG_CONFIG, config_expect, 32'h7));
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
    void'(bus_refuse(vdsp_bus_item::WRITE, REG_STATUS, 32'hFFFF_FFFF));
    check_status("underrun after a refused write of ones");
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

    refused_transfers();
    check_status("registers after refused transfers");

    unmapped_transfers();
    check_status("registers after unmapped transfers");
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

    // vector multiplies back to back
    vmul_back_to_back();
    multiply_run("ready", 48, 0, 64, 1280);
    multiply_run("ready", 64, 1, 64, 1280);
    chain_behind_multiply();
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

  // The first transfer after a release is due at edge 7 of it, two edges after the core
  // takes its reset for the last time.
  task automatic check_first_cycle(int tag);
    if (!tag_edge.exists(tag) || !first_edge_ok(tag_edge[tag]))
      fail($sformatf("first bundle after reset accepted at edge %0d, core took its reset last at edge %0d",
                     tag_edge.exists(tag) ? tag_edge[tag] : -1, core_out_edge));
    if (!first_edge_ok(first_in_edge))
      fail($sformatf("first beat after reset accepted at edge %0d, core took its reset last at edge %0d",
                     first_in_edge, core_out_edge));
  endtask

  // Waits until a transfer would be past the window after the last core release.
  task automatic wait_release_window();
    while (response_for($realtime + hperiod) != vdsp_bus_item::OKAY_ONLY)
      @(posedge hclk);
  endtask

  // A write refused with ERROR is not applied, and one that ends with OKAY in the window of a
  // core reset may have been discarded.
  function automatic void check_window_write(vdsp_bus_item write, vdsp_bus_item read, logic [31:0] old_value,
                                             logic [31:0] mask, string name);
    logic [31:0] got = read.data & mask;
    bit          applied = (got === (write.data & mask));
    bit          kept = (got === (old_value & mask));
    if (read.resp_error)
      return;
    if (write.resp_error ? !kept : (write.expect_resp == vdsp_bus_item::OKAY_ONLY) ? !applied : !(applied || kept))
      fail($sformatf("%s reads %h after a write of %h that ended with %s (%s), old value %h", name, read.data,
                     write.data, write.resp_error ? "ERROR" : "OKAY", write.expect_resp.name(), old_value));
  endfunction

  // The STATUS writes end with ERROR while the core is in reset. One more after the window
  // must reach the core.
  task automatic bus_traffic_during_reset();
    vdsp_bus_item item;
    vdsp_bus_item fillers[$];
    while (rst_n) @(posedge hclk);
    repeat (3) @(posedge hclk);
    while (!rst_n) begin
      fillers.push_back(bus_filler());
      item = bus_put(vdsp_bus_item::READ, REG_ID);
      item = bus_refuse(read_or_write(), REG_CONFIG, 32'h0000_0007);
      item = bus_unmapped(read_or_write(), unmapped_address(), 32'h0000_0007);
      bus_wait(item);
    end
    wait_release_window();
    fillers.push_back(bus_filler());
    item = bus_check(REG_ID, ID_VALUE);
    bus_wait(item);
    check_reached(fillers, "traffic in a core reset");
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

  // Pulses shorter than a clk period in traffic: inside one cycle (no effect), around an
  // edge with room on both sides (a reset), and falling in the window before an edge (either).
  // No input beats are offered, so s_axis_tready shows whether an uncertain pulse was taken.
  task automatic short_pulses();
    int taken[3] = '{0, 0, 0};
    flush_beats();
    init_memory(64);
    for (int k = 0; k < 12; k++) begin
      int  kind = k % 3;
      int  entries_before;
      real phase;
      real low_ns;
      for (int j = 0; j < 30; j++)
        void'(queue_bundle(random_bundle(0, 64), (rand_below(4) == 0) ? 1 : 0));
      wait_cycles(8 + rand_below(12));
      case (kind)
        0: begin
          phase = (0.2 + 0.1 * rand_below(100) / 100.0) * period;
          low_ns = (0.3 + 0.2 * rand_below(100) / 100.0) * period;
        end
        1: begin
          phase = (0.6 + 0.1 * rand_below(100) / 100.0) * period;
          low_ns = (0.55 + 0.1 * rand_below(100) / 100.0) * period;
        end
        default: begin
          phase = period - SAMPLE_WINDOW * rand_below(100) / 100.0;
          low_ns = 0.5 * period;
        end
      endcase
      entries_before = reset_entries;
      core_reset_glitch(phase, low_ns);
      wait_core_release();
      taken[kind] += reset_entries - entries_before;
    end
    wait_quiet();
    if (taken[0] != 0 || taken[1] != 4)
      fail($sformatf("short pulses: %0d of 4 inside a cycle and %0d of 4 around an edge taken as resets", taken[0], taken[1]));
    $display("short pulses: %0d of 4 inside a cycle, %0d of 4 around an edge, %0d of 4 in an edge's window taken as resets",
             taken[0], taken[1], taken[2]);
    for (int q = 0; q < 64; q++)
      void'(queue_bundle(single_sout(4 * q)));
    wait_quiet();
  endtask

  // Bus traffic until stream_stop: refused transfers alone, or with STATUS writes and ID reads,
  // and the same with unmapped transfers in place of the refused ones
  task automatic refused_stream(bit mixed, bit unmapped = 0);
    vdsp_bus_item item;
    while (!stream_stop) begin
      if (bus_queue.size() < 2) begin
        case (mixed ? rand_below(4) : 0)
          0, 1: begin
            if (unmapped)
              item = bus_unmapped(read_or_write(), unmapped_address(), 32'h0000_0006);
            else
              item = bus_refuse(read_or_write(), (rand_below(2) == 0) ? REG_CONFIG : REG_FRAME, 32'h0000_0006);
          end
          2: begin
            item = bus_filler();
            stream_fillers.push_back(item);
          end
          default: item = bus_check(REG_ID, ID_VALUE);
        endcase
        item.idle_before = (rand_below(4) == 0) ? 1 : 0;
      end
      @(posedge hclk);
    end
  endtask

  task automatic wait_data_phase(vdsp_bus_item item);
    while (bus_data != item && !item.done)
      @(posedge hclk);
  endtask

  task automatic refused_resets();
    logic [31:0]  value;
    logic [31:0]  row_value;
    vdsp_bus_item item;
    vdsp_bus_item first;
    vdsp_bus_item fillers[$];
    realtime      released;
    int           row = 10 + rand_below(80);
    int           refused_before = bus_refused;
    int           unmapped_before = unmapped_refused;

    init_memory(64);
    row_value = rand_word();
    void'(bus_write(REG_TWIDDLE + 4 * row, row_value));
    bus_sync();

    // hresetn in a refused transfer's response, unmapped transfers from the ninth pulse on
    for (int rep = 0; rep < 12; rep++) begin
      bit unmapped = (rep >= 8);
      value = rand_word() & 32'h7;
      void'(bus_write(REG_CONFIG, value));
      bus_sync();
      random_traffic(40);
      fillers.delete();
      for (int k = 0; k < 4; k++) begin
        if (unmapped)
          void'(bus_unmapped(read_or_write(), unmapped_address(), ~value));
        else
          void'(bus_refuse(read_or_write(), REG_CONFIG, ~value));
        fillers.push_back(bus_filler());
        void'(bus_check(REG_ID, ID_VALUE));
      end
      if (unmapped)
        item = bus_unmapped(read_or_write(), unmapped_address(), ~row_value);
      else
        item = bus_refuse(read_or_write(), REG_TWIDDLE + 4 * row, ~row_value);
      wait_data_phase(item);
      check_reached(fillers, "STATUS writes before a bus reset");
      repeat (rep % 2)
        @(posedge hclk);
      bus_probe_in_reset = 1;
      bus_reset_pulse(1 + rand_below(3), 1, 1);
      released = $realtime;
      bus_queue.delete();
      if (unmapped)
        first = bus_unmapped((rep % 4 < 2) ? vdsp_bus_item::READ : vdsp_bus_item::WRITE, unmapped_address(), ~value);
      else
        first = bus_refuse((rep % 4 < 2) ? vdsp_bus_item::READ : vdsp_bus_item::WRITE, REG_CONFIG, ~value);
      void'(bus_check(REG_CONFIG, value, 32'h7));
      void'(bus_check(REG_TWIDDLE + 4 * row, row_value));
      bus_probe_in_reset = 0;
      bus_sync();
      if (!first.done || first.aborted || first.address_time - released > hperiod)
        fail($sformatf("%s transfer not taken in the first cycle after hresetn rose", unmapped ? "unmapped" : "refused"));
      wait_quiet();
    end

    // rst_n in a refused transfer's response, traffic across the release. From the ninth
    // pulse on the transfers are unmapped, alone in two pulses and mixed in two.
    for (int rep = 0; rep < 12; rep++) begin
      bit unmapped = (rep >= 8);
      bit mixed = (rep >= 4 && rep < 8) || rep >= 10;
      random_traffic(60);
      wait_cycles(10 + rand_below(20));
      if (unmapped)
        item = bus_unmapped(read_or_write(), unmapped_address(), ~row_value);
      else
        item = bus_refuse(read_or_write(), REG_TWIDDLE + 4 * row, ~row_value);
      wait_data_phase(item);
      repeat (rep % 2)
        @(posedge hclk);
      stream_stop = 0;
      stream_fillers.delete();
      fork
        refused_stream(mixed, unmapped);
      join_none
      core_reset_assert();
      flush_bundles();
      flush_beats();
      if (!item.done || !item.resp_error)
        fail("refused transfer with rst_n falling in its response did not end with ERROR");
      core_reset_release(2 + rand_below(10));
      wait_release_window();
      repeat (8)
        @(posedge hclk);
      stream_stop = 1;
      bus_sync();
      if (mixed)
        stream_fillers.push_back(bus_filler());
      void'(bus_check(REG_CONFIG, 0, 32'h7));
      void'(bus_check(REG_FRAME, 511, 32'h1FF));
      void'(bus_check(REG_TWIDDLE + 4 * row, row_value));
      bus_sync();
      if (mixed)
        check_reached(stream_fillers, "STATUS writes across a core reset");
      wait_quiet();
      in_queue_position = in_position;
    end
    $display("resets: %0d refused transfers around resets, %0d of them unmapped", bus_refused - refused_before,
             unmapped_refused - unmapped_before);
  endtask

  task automatic test_resets();
    int           first;
    vdsp_bus_item early_write;
    vdsp_bus_item early_read;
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
    early_write = bus_write(REG_CONFIG, 2);
    early_read = bus_put(vdsp_bus_item::READ, REG_CONFIG);
    void'(bus_check(REG_FRAME, 511, 32'h1FF));
    wait_quiet();
    check_first_cycle(first);
    bus_wait(early_read);
    check_window_write(early_write, early_read, 0, 32'h7, "CONFIG");
    wait_release_window();
    void'(bus_write(REG_CONFIG, 2));
    void'(bus_check(REG_CONFIG, 2, 32'h7));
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
    // The pulse lasts one or two clk periods plus a fifth, so at least one edge samples it low.
    queue_transform(2);
    first = 600 + rand_below(400);
    while (fft_count < first)
      @(posedge clk);
    core_reset_glitch(rand_below(1000) / 1000.0 * period, (1.2 + rand_below(2)) * period);
    if (!core_in_reset)
      fail("rst_n low for more than a clk period and its window was not taken as a reset");
    flush_bundles();
    flush_beats();
    first = offer_first(fft_bundle(1), rand_beat());
    queue_transform(2, 1);
    wait_core_release();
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
    early_write = bus_write(REG_FRAME, 100);
    early_read = bus_put(vdsp_bus_item::READ, REG_FRAME);
    void'(bus_check(REG_CONFIG, 0, 32'h7));
    wait_quiet();
    check_first_cycle(first);
    bus_wait(early_read);
    check_window_write(early_write, early_read, 511, 32'h1FF, "FRAME");
    wait_release_window();
    void'(bus_write(REG_FRAME, 511));
    bus_sync();
    in_queue_position = in_position;
    random_traffic(200);
    wait_quiet();
    dump_state();
    bus_sync();
    check_status("after reset in traffic");

    // pulses shorter than a clk period
    short_pulses();
    check_status("after short pulses");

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
        bus_sync();
        wait_release_window();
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
    refused_resets();
    void'(bus_write(REG_CONFIG, 0));
    bus_sync();
    check_status("resets");
  endtask

  // IDLE STREAMS
  // With no gaps a transform takes FFT_BUNDLES - 1 edges of butterflies, seven barrier
  // cycles between each pair of its six stages and ten edges to the last writeback.
  localparam int DENSE_FFT_CYCLES = (FFT_BUNDLES - 1) + 5 * 7 + 10;

  task automatic fill_output_fifo();
    out_mode = 2;
    void'(queue_bundle(nop_bundle(0, 1)));
    for (int k = 0; k < 8; k++)
      void'(queue_bundle(sout_bundle(k < 7, 0, 4 * k, 0)));
    wait_quiet();
    if (model.out_fifo.size() != 8)
      fail($sformatf("output FIFO holds %0d beats in the bench model, 8 wanted", model.out_fifo.size()));
  endtask

  task automatic check_dense_transform(string where, int exponent);
    logic [31:0] status;
    bit          error;
    if (fft_cycles != DENSE_FFT_CYCLES)
      fail($sformatf("%s: transform took %0d cycles, %0d with no gaps", where, fft_cycles, DENSE_FFT_CYCLES));
    bus_read(REG_STATUS, status, error);
    if (error || int'(status[8:4]) != exponent)
      fail($sformatf("%s: STATUS.blk_exp %0d, reference %0d", where, status[8:4], exponent));
    $display("%s: transform in %0d cycles", where, fft_cycles);
  endtask

  // Loads, stores and multiplies that use no stream. Loads read the lower half and stores
  // write the upper half back with its own data, so no write meets a read and the spectrum
  // is kept. None of them may wait but for the two-pass multiply.
  task automatic plain_bundles(string where);
    int upper[8];
    int tags[$];
    bit multiply[$];
    for (int k = 0; k < 8; k++) begin
      upper[k] = 1024 + 4 * rand_below(256);
      void'(queue_bundle(load_bundle(upper[k], 16 + k)));
    end
    wait_quiet();

    for (int k = 0; k < 48; k++) begin
      fields_t f = no_fields();
      int      kind = k % 6;
      int      j = rand_below(8);
      if (kind == 0 || kind == 3 || kind == 5) begin
        f.ls0_op = LS0_LD;
        f.ls0_imm = 4 * rand_below(256);
        f.ls0_dst = rand_below(8);
        f.perm_sel = rand_below(256);
      end
      if (kind == 1 || kind == 3 || kind == 4) begin
        f.ls1_op = LS1_ST;
        f.ls1_imm = upper[j];
        f.ls1_src = 16 + j;
      end
      if (kind == 2 || kind == 4 || kind == 5) begin
        f.mul_op = (k % 4 < 2) ? MUL_VMUL : MUL_VMULC;
        f.mul_asrc = 1;
        f.mul_a = 8 + rand_below(8);
        f.mul_b = 8 + rand_below(8);
        f.bfy_wen = 1;
        f.bfy_dst = 24 + rand_below(8);
      end
      tags.push_back(queue_bundle(pack(f)));
      multiply.push_back(f.mul_op == MUL_VMUL || f.mul_op == MUL_VMULC);
    end
    wait_quiet();

    for (int k = 1; k < tags.size(); k++) begin
      int due = tag_edge[tags[k - 1]] + ((model.lanes3 && multiply[k - 1]) ? 2 : 1);
      if (tag_edge[tags[k]] != due)
        fail($sformatf("%s: plain bundle %0d accepted at edge %0d, due at %0d", where, k, tag_edge[tags[k]], due));
    end
  endtask

  task automatic test_idle_streams();
    logic [191:0] values[$];
    beat_t        symbol[$];
    beat_t        spectrum[$];
    int           exponent;
    int           target;

    exact_buffer_hold = 1;
    load_twiddle();
    read_count("tests/cases/fft_random_cfg.hex", 1, 8, values);
    void'(bus_write(REG_CONFIG, values[0][31:0]));
    bus_sync();
    read_count("tests/cases/fft_random_exp.hex", 1, 8, values);
    exponent = int'(values[0][31:0]);
    read_count("tests/cases/fft_random_in.hex", FFT_BEATS, 32, values);
    foreach (values[k])
      symbol.push_back(values[k][127:0]);
    read_count("tests/cases/fft_random_out.hex", FFT_BEATS, 32, values);
    foreach (values[k])
      spectrum.push_back(values[k][127:0]);

    // output FIFO full and input FIFO empty through a transform and plain bundles
    load_symbol(symbol, 0);
    fill_output_fifo();
    run_transform(0);
    check_dense_transform("full output FIFO", exponent);
    if (model.out_fifo.size() != 8 || model.in_fifo.size() != 0)
      fail($sformatf("FIFOs moved during the transform: %0d output beats, %0d input beats",
                     model.out_fifo.size(), model.in_fifo.size()));
    plain_bundles("full output FIFO");

    // the receiver takes the eight beats from before the transform, then the spectrum
    target = out_beats + 8;
    out_mode = 0;
    wait_out(target);
    wait_quiet();
    reference_beats = spectrum;
    reference_name = "fft_random";
    unload_symbol(FFT_BEATS);
    if (reference_beats.size() != 0)
      fail($sformatf("fft_random: %0d reference beats not seen", reference_beats.size()));
    reference_name = "";

    // the source sends five beats of a next symbol during the transform and stops
    load_symbol(symbol, 0);
    for (int k = 0; k < 5; k++)
      queue_frame_beat(rand_beat());
    run_transform(0);
    check_dense_transform("source stopped", exponent);
    if (model.in_fifo.size() != 5)
      fail($sformatf("input FIFO holds %0d beats after the transform, 5 sent", model.in_fifo.size()));
    reference_beats = spectrum;
    reference_name = "fft_random";
    unload_symbol(FFT_BEATS);
    if (reference_beats.size() != 0)
      fail($sformatf("fft_random: %0d reference beats not seen", reference_beats.size()));
    reference_name = "";

    // results of the plain bundles
    for (int q = 0; q < 8; q++) begin
      void'(queue_bundle(store_bundle(4 * q, q)));
      void'(queue_bundle(store_bundle(32 + 4 * q, 24 + q)));
    end
    wait_quiet();
    for (int q = 0; q < 16; q++)
      void'(queue_bundle(single_sout(4 * q)));
    wait_quiet();
    check_status("idle_streams");
  endtask

  // BANK STRESS
  // A quad whose four lanes use banks 0 to 3 (natural order, lower half) or banks 0, 1, 4
  // and 5 (digit-reversed order).
  function automatic int stress_quad(bit reversed);
    int base;
    bit [7:0] banks;
    do begin
      base = 4 * rand_below(reversed ? 512 : 256);
      banks = 0;
      for (int i = 0; i < 4; i++)
        banks |= 8'(1 << bank_of(lane_address(base, i, reversed)));
    end while (reversed && banks != 8'h33);
    return base;
  endfunction

  // Bundles on every edge, each reading one quad and writing another in the same four banks.
  // Mode 2 adds vector multiplies (whose WB writes at E11 with three lanes), and stores
  // followed by a load of the same quad seven to nine bundles later. In mode 3 every bundle
  // is a VMUL or VMULC.
  task automatic stress_run(int mode, int count);
    int repeat_quad[int];
    int tags[$];
    for (int k = 0; k < count; k++) begin
      fields_t f = no_fields();
      bit      reversed = (mode == 1);
      f.ls0_op = LS0_LD;
      f.ls0_imm = repeat_quad.exists(k) ? repeat_quad[k] : stress_quad(reversed);
      f.ls0_rev = reversed;
      f.ls0_dst = rand_below(32);
      f.perm_sel = rand_below(256);
      f.ls1_op = LS1_ST;
      f.ls1_imm = stress_quad(reversed);
      f.ls1_rev = reversed;
      f.ls1_src = rand_below(32);
      if (mode == 3 || (mode == 2 && rand_below(3) == 0)) begin
        f.mul_op = rand_below(2) ? MUL_VMUL : MUL_VMULC;
        f.mul_asrc = 1;
        f.mul_a = rand_below(32);
        f.mul_b = rand_below(32);
        f.bfy_op = rand_below(2) ? BFY_ADD : BFY_PASS;
        f.bfy_r = rand_below(32);
        f.bfy_shift = rand_below(4);
        f.bfy_wen = rand_below(2);
        f.bfy_dst = rand_below(32);
        f.ls1_op = (mode == 3 && rand_below(4) == 0) ? LS1_ST : LS1_WB;
      end else if (mode == 2 && rand_below(4) == 0) begin
        repeat_quad[k + 7 + rand_below(3)] = f.ls1_imm;
      end
      tags.push_back(queue_bundle(pack(f)));
    end
    wait_quiet();

    // Write-buffer holds, checked edge for edge, add to the cycles here.
    if (mode == 3)
      $display("bank_stress: vmul run: %0d bundles in %0d cycles with one half read and written on every edge, %0d lanes",
               count, tag_edge[tags[count - 1]] - tag_edge[tags[0]] + 1, BUILT_LANES);
  endtask

  // A store and a load of its quad at distances 7, 8 and 9 edges, with loads of another
  // quad of the same banks from distance 7 so that the store waits in the buffer.
  task automatic store_load_meetings();
    int group = 0;
    for (int d = 7; d <= 9; d++)
      for (int variant = 0; variant <= d - 7; variant++) begin
        int          quad = stress_quad(0);
        int          other = stress_quad(0);
        int          source = 16 + group;
        int          destination = 24 + group;
        int          writer;
        int          reader;
        int          actual;
        logic [31:0] old_data[4];
        logic [31:0] new_data[4];
        while (other == quad)
          other = stress_quad(0);
        wait_quiet();
        for (int i = 0; i < 4; i++) begin
          old_data[i] = model.mem[quad + i];
          new_data[i] = model.rf[source][i];
        end
        writer = queue_bundle(store_bundle(quad, source));
        for (int k = 1; k < d; k++)
          void'(queue_bundle((k >= 7 && k < 7 + variant) ? load_bundle(other, 31) : nop_bundle()));
        reader = queue_bundle(load_bundle(quad, destination));
        wait_quiet();
        // Where the store meets a read at its E10, the write-buffer hold comes at the
        // edge before, so a reader offered at distance 9 is taken later. The hold itself
        // is checked edge for edge, and the data against the distance that came out.
        actual = tag_edge[reader] - tag_edge[writer];
        if (actual != d && !(d == 9 && variant > 0))
          fail($sformatf("store-load distance %0d came out as %0d", d, actual));
        for (int i = 0; i < 4; i++)
          if (model.rf[destination][i] !== ((actual >= 8) ? new_data[i] : old_data[i]))
            fail($sformatf("bench model breaks the store-load rule at distance %0d", actual));
        group++;
      end
  endtask

  task automatic test_bank_stress();
    int entries;
    exact_buffer_hold = 1;
    init_memory(512);
    entries = buffer_entries;
    stress_run(0, 96);
    stress_run(1, 96);
    stress_run(2, 128);
    stress_run(3, 96);
    store_load_meetings();
    multiply_run("bank_stress", 64, 0, 256, 1280);
    multiply_run("bank_stress", 64, 1, 256, 1280);
    if (buffer_entries == entries)
      fail("no bank write met a read, so the write buffer was not used");
    $display("bank_stress: %0d edges at which a write entered the write buffer", buffer_entries - entries);
    dump_state();
    check_status("bank_stress");
  endtask

  // PORT MEET
  // Chain result of a PASS + ADD (kind 0) or VMUL + PASS (kind 1) bundle from the model's
  // register file, which the test does not write while the chain is in flight.
  function automatic void chain_value(int kind, int operand_a, int operand_r, output logic [31:0] value[4]);
    for (int i = 0; i < 4; i++) begin
      int ar = re16(model.rf[operand_a][i]);
      int ai = im16(model.rf[operand_a][i]);
      int br = re16(model.rf[operand_r][i]);
      int bi = im16(model.rf[operand_r][i]);
      int zr;
      int zi;
      if (kind == 0) begin
        zr = ar + br;
        zi = ai + bi;
      end else begin
        cmul(ar, ai, br, bi, 0, zr, zi);
      end
      value[i] = word(sat16(zr), sat16(zi));
    end
  endfunction

  // One chain bundle and an LD at a distance in bundles, moved by a gap (mover 1 and 2) or
  // by a two-pass multiply in between (mover 3). Returns 1 when both results were due at one
  // edge.
  task automatic port_case(int kind, int mover, int distance, bit same, output bit met);
    fields_t     f;
    int          operand_a = rand_below(8);
    int          operand_r = 8 + rand_below(8);
    int          chain_quarter = 16 + rand_below(8);
    int          load_quarter = same ? chain_quarter : 24 + rand_below(8);
    int          quad = 4 * rand_below(64);
    int          perm = 1 + rand_below(255);
    int          chain_tag;
    int          load_tag;
    int          chain_edge;
    int          load_edge;
    logic [31:0] chained[4];
    logic [31:0] loaded[4];

    chain_value(kind, operand_a, operand_r, chained);
    for (int i = 0; i < 4; i++)
      loaded[i] = model.mem[quad + ((i + ((perm >> (2 * i)) & 3)) & 3)];

    f = no_fields();
    f.mul_asrc = 1;
    f.mul_a = operand_a;
    f.bfy_wen = 1;
    f.bfy_dst = chain_quarter;
    if (kind == 0) begin
      f.bfy_op = BFY_ADD;
      f.bfy_r = operand_r;
    end else begin
      f.mul_op = MUL_VMUL;
      f.mul_b = operand_r;
    end
    if (distance == 0) begin
      f.ls0_op = LS0_LD;
      f.ls0_imm = quad;
      f.ls0_dst = load_quarter;
      f.perm_sel = perm;
    end
    chain_tag = queue_bundle(pack(f));
    load_tag = chain_tag;
    if (distance > 0) begin
      for (int k = 1; k < distance; k++) begin
        fields_t g = no_fields();
        if (mover == 3 && k == 1) begin
          g.mul_op = MUL_VMUL;
          g.mul_asrc = 1;
          g.mul_a = operand_a;
          g.mul_b = operand_r;
        end
        void'(queue_bundle(pack(g)));
      end
      f = unpack(load_bundle(quad, load_quarter));
      f.perm_sel = perm;
      load_tag = queue_bundle(pack(f), (mover == 1 || mover == 2) ? mover : 0);
    end
    wait_quiet();

    chain_edge = tag_edge[chain_tag] + ((model.lanes3 && kind == 1) ? 10 : 9);
    load_edge = tag_edge[load_tag] + 5;
    met = (chain_edge == load_edge);
    for (int i = 0; i < 4; i++) begin
      if (model.rf[chain_quarter][i] !== ((same && load_edge > chain_edge) ? loaded[i] : chained[i]))
        fail($sformatf("bench model: quarter %0d after a chain at edge %0d and a load at edge %0d", chain_quarter, chain_edge, load_edge));
      if (!same && model.rf[load_quarter][i] !== loaded[i])
        fail($sformatf("bench model: quarter %0d after a load at edge %0d", load_quarter, load_edge));
    end

    void'(queue_bundle(store_bundle(1024, chain_quarter)));
    void'(queue_bundle(store_bundle(1028, load_quarter)));
    wait_quiet();
    void'(queue_bundle(single_sout(1024)));
    void'(queue_bundle(single_sout(1028)));
    wait_quiet();
  endtask

  task automatic test_port_meet();
    int meetings[2] = '{0, 0};
    exact_buffer_hold = 1;
    init_memory(64);
    for (int kind = 0; kind < 2; kind++)
      for (int mover = 0; mover < 4; mover++)
        for (int d = (mover == 3) ? 2 : 0; d <= 8; d++)
          for (int same = 0; same < 2; same++) begin
            bit met;
            port_case(kind, mover, d, same, met);
            meetings[same] += met;
          end
    if (meetings[0] == 0 || meetings[1] == 0)
      fail($sformatf("port_meet: results met at one edge %0d times in different quarters and %0d times in one quarter",
                     meetings[0], meetings[1]));
    $display("port_meet: %0d meetings in different quarters, %0d in one quarter", meetings[0], meetings[1]);
    check_status("port_meet");
  endtask

  // RESET AND TABLE WRITES
  // Table words carry their row and a generation, so a word written to the wrong row shows.
  // Neither part is -32768, which no table of the specification holds and whose negation
  // in the twiddle octants the specification leaves open.
  function automatic logic [31:0] table_value(int row, int generation);
    logic [15:0] imaginary = 16'(rand32());
    if (imaginary == 16'h8000)
      imaginary = 16'h8001;
    return {8'(row), 8'(generation + 1), imaginary};
  endfunction

  task automatic test_reset_tables();
    logic [31:0]  allowed[256][8];    // values a table row may hold
    int           allowed_count[256];
    int           generation;
    int           cut_rows;
    int           lost_rows;
    int           cut_words;
    vdsp_bus_item item;
    vdsp_bus_item reads[$];
    beat_t        symbol[$];

    for (int r = 0; r < 256; r++) begin
      allowed[r][0] = table_value(r, 0);
      allowed_count[r] = 1;
      void'(bus_put(vdsp_bus_item::WRITE, REG_TWIDDLE + 4 * r, allowed[r][0]));
    end
    bus_sync();
    item = bus_put(vdsp_bus_item::READ, REG_ID);
    bus_wait(item);
    init_memory(512);

    // six table writes around a read and fourteen stores, cut by a reset whose fall sweeps
    // a clk period in steps of 50 ps
    generation = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int step = 0; step * 0.05 < period - 1e-6; step++) begin
        vdsp_bus_item writes[$];
        vdsp_bus_item middle;
        int           rows[$];
        realtime      fall;

        generation++;
        while (rows.size() < 6) begin
          int r = rand_below(256);
          if (!(r inside {rows}))
            rows.push_back(r);
        end
        for (int k = 0; k < 6; k++) begin
          if (k == 2)
            middle = bus_put(vdsp_bus_item::READ, REG_ID);
          writes.push_back(bus_put(vdsp_bus_item::WRITE, REG_TWIDDLE + 4 * rows[k], table_value(rows[k], generation)));
        end
        for (int k = 0; k < 14; k++) begin
          fields_t f = no_fields();
          f.ls1_op = LS1_ST;
          f.ls1_imm = 4 * rand_below(512);
          f.ls1_src = rand_below(32);
          f.ls1_rev = (rand_below(4) == 0);
          void'(queue_bundle(pack(f)));
        end
        wait_cycles(rand_below(12));
        core_reset_glitch(step * 0.05, (1.2 + pass + rand_below(100) / 100.0) * period);
        if (!core_in_reset)
          fail("rst_n low for more than a clk period and its window was not taken as a reset");
        fall = core_fall_time;
        flush_bundles();
        wait_core_release();
        bus_sync();
        wait_release_window();
        item = bus_put(vdsp_bus_item::READ, REG_ID);
        bus_wait(item);
        if (item.resp_error)
          fail("ID read after the release window got ERROR");

        // A refused write is not applied. An OKAY write is certain when a later read was
        // answered before the fall, or when its address phase came after the release window.
        for (int k = 0; k < 6; k++) begin
          vdsp_bus_item w = writes[k];
          int           r = rows[k];
          bit           certain;
          if (w.resp_error)
            continue;
          certain = (k < 2 && !middle.resp_error && middle.done_time < fall)
                    || (w.address_time > fall && w.expect_resp == vdsp_bus_item::OKAY_ONLY);
          if (certain) begin
            allowed[r][0] = w.data;
            allowed_count[r] = 1;
          end else if (allowed_count[r] < 8) begin
            allowed[r][allowed_count[r]] = w.data;
            allowed_count[r]++;
          end
        end
      end

    // table read back from bank 0
    for (int r = 0; r < 256; r++)
      reads.push_back(bus_put(vdsp_bus_item::READ, REG_TWIDDLE + 4 * r));
    bus_sync();
    cut_rows = 0;
    lost_rows = 0;
    for (int r = 0; r < 256; r++) begin
      bit    found = 0;
      string listed = "";
      for (int m = 0; m < allowed_count[r]; m++) begin
        found |= (reads[r].data === allowed[r][m]);
        listed = {listed, $sformatf(" %h", allowed[r][m])};
      end
      cut_rows += (allowed_count[r] > 1);
      lost_rows += (reads[r].data !== allowed[r][allowed_count[r] - 1]);
      if (reads[r].resp_error || !found)
        fail($sformatf("TWIDDLE[%0d] reads %h, neither its last value nor a write cut by a reset (%s)",
                       r, reads[r].data, listed.substr(1, listed.len() - 1)));
      model.table_word[r] = reads[r].data;
    end
    model.table_known = 1;

    // sample memory read back
    cut_words = 0;
    for (int n = 0; n < 2048; n++)
      cut_words += (model.mem_choices[n] > 0);
    for (int q = 0; q < 512; q++)
      void'(queue_bundle(single_sout(4 * q)));
    wait_quiet();
    $display("reset_tables: %0d resets, %0d table rows with a cut write (%0d kept an older value), %0d sample words with a cut write",
             generation, cut_rows, lost_rows, cut_words);

    // A transform reads banks 1 and 2 of the table as well, so a row cut in one bank only
    // shows in its spectrum.
    for (int k = 0; k < FFT_BEATS; k++)
      symbol.push_back(rand_beat() & {4{32'h0FFF_0FFF}});
    load_symbol(symbol, 0);
    run_transform(0);
    unload_symbol(FFT_BEATS);
    check_status("reset_tables");
  endtask

  // RUN LIST
  string test_names[$];

  function automatic int cycle_limit(string name);
    case (name)
      "workload":     return 12000;
      "fft_cases":    return 40000;
      "fft_gaps":     return 45000;
      "idle_streams": return 20000;
      "resets":       return 25000;
      "registers":    return 40000;
      "reset_tables": return 30000;
      default:        return 20000;
    endcase
  endfunction

  // Every test runs in a process of its own. With all of them in one process the simulator
  // makes a single coroutine of the whole bench, which takes the C++ compiler several minutes.
  string test_order[13] = '{
    "workload", "fft_cases", "fft_gaps", "programs", "hazards", "streams", "resets",
    "registers", "ready", "idle_streams", "bank_stress", "port_meet", "reset_tables"
  };
  int    test_request;                // index in test_order plus one, 0 while no test runs

  task automatic run_test(string name);
    foreach (test_order[k])
      if (test_order[k] == name) begin
        test_request = k + 1;
        wait (test_request == 0);
        return;
      end
    fail($sformatf("unknown test %s", name));
  endtask

  initial begin : run_workload
    forever begin
      wait (test_request == 1);
      test_workload();
      test_request = 0;
    end
  end

  initial begin : run_fft_cases
    forever begin
      wait (test_request == 2);
      test_fft_cases();
      test_request = 0;
    end
  end

  initial begin : run_fft_gaps
    forever begin
      wait (test_request == 3);
      test_fft_gaps();
      test_request = 0;
    end
  end

  initial begin : run_programs
    forever begin
      wait (test_request == 4);
      test_programs();
      test_request = 0;
    end
  end

  initial begin : run_hazards
    forever begin
      wait (test_request == 5);
      test_hazards();
      test_request = 0;
    end
  end

  initial begin : run_streams
    forever begin
      wait (test_request == 6);
      test_streams();
      test_request = 0;
    end
  end

  initial begin : run_resets
    forever begin
      wait (test_request == 7);
      test_resets();
      test_request = 0;
    end
  end

  initial begin : run_registers
    forever begin
      wait (test_request == 8);
      test_registers();
      test_request = 0;
    end
  end

  initial begin : run_ready
    forever begin
      wait (test_request == 9);
      test_ready();
      test_request = 0;
    end
  end

  initial begin : run_idle_streams
    forever begin
      wait (test_request == 10);
      test_idle_streams();
      test_request = 0;
    end
  end

  initial begin : run_bank_stress
    forever begin
      wait (test_request == 11);
      test_bank_stress();
      test_request = 0;
    end
  end

  initial begin : run_port_meet
    forever begin
      wait (test_request == 12);
      test_port_meet();
      test_request = 0;
    end
  end

  initial begin : run_reset_tables
    forever begin
      wait (test_request == 13);
      test_reset_tables();
      test_request = 0;
    end
  end

  task automatic restart_run();
    wait_quiet();
    bus_sync();
    if (model.out_fifo.size() != 0)
      fail($sformatf("%0d expected m_axis beats never came", model.out_fifo.size()));
    out_mode = 0;
    exact_buffer_hold = 0;
    reference_beats.delete();
    reference_name = "";
    flush_beats();
    bus_reset_pulse(0, 0);
    core_reset_pulse(2);
    wait_cycles(2);
    wait_release_window();
  endtask

  // MAIN
  initial begin : main
    errors = 0;
    cycle = 0;
    beats_total = 0;
    bus_transfers = 0;
    bus_errors = 0;
    bus_refused = 0;
    unmapped_refused = 0;
    core_resets = 0;
    bus_resets = 0;
    buffer_entries = 0;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    period = 0.0;
    hperiod = 0.0;
    test_request = 0;
    model = new();
    model.lanes3 = (BUILT_LANES == 3);
    multiply_followers = 0;
    previous_after_multiply = 0;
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
    exact_buffer_hold = 0;
    fft_running = 0;
    fft_end_edge = -100;
    issue_active = 0;
    hinted_misses_seen = 0;
    fft_dense = 0;
    fft_cycles = 0;
    core_in_reset = 1;
    core_out_edge = 0;
    release_uncertain = 0;
    reset_entry_edge = 0;
    reset_entry_certain = 1;
    reset_entries = 0;
    rst_level_before = 0;
    core_fall_time = 0;
    core_rise_time = -1.0;
    clk_edge_time = 0;
    posedge_time = 0;
    bus_low_samples = 0;
    bus_address = null;
    bus_data = null;
    bus_owner_dut = 1;
    other_ready = 1;
    other_wait_left = 0;
    bus_probe_in_reset = 0;
    hrdata_cleared = 0;
    stream_stop = 0;
    stream_fillers.delete();
    reach_pending.delete();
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
    if (BUILT_LANES != 3 && BUILT_LANES != 4)
      fail($sformatf("CMUL_LANES is %0d, the specification allows 3 or 4", BUILT_LANES));

    // A comma-separated list runs its tests one after the other, each from a reset of both domains.
    test_names.delete();
    begin
      int from;
      from = 0;
      for (int k = 0; k <= test_name.len(); k++)
        if (k == test_name.len() || test_name[k] == ",") begin
          test_names.push_back(test_name.substr(from, k - 1));
          from = k + 1;
        end
    end
    max_cycles = 0;
    foreach (test_names[n])
      max_cycles += cycle_limit(test_names[n]);

    start_run();
    foreach (test_names[n]) begin
      if (n > 0)
        restart_run();
      run_test(test_names[n]);
    end
    wait_cycles(20);
    if (model.out_fifo.size() != 0)
      fail($sformatf("%0d expected m_axis beats never came", model.out_fifo.size()));
    finish_run();
  end

endmodule
