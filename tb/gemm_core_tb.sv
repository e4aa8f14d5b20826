// ----------------------------------------------------------------------------
// gemm_core_tb.sv  Self-checking testbench of the GEMM core
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module gemm_core_tb;

  import ovp_model::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam realtime HCLK_PERIOD    = 2.0;
  localparam realtime HRESET_RELEASE_DELAY = 0.25;
  localparam realtime RESET_MIN      = 32.0;
  localparam int      ERROR_LIMIT    = 8;
  localparam int      AHB_WAIT_LIMIT = 32;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h04;
  localparam logic [7:0] ADDR_STATUS     = 8'h08;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] ADDR_PASS_LEN   = 8'h10;
  localparam logic [7:0] ADDR_PASS_COUNT = 8'h14;

  localparam logic [31:0] ID_VALUE = {16'h0000, 8'h01, 8'(COLS)};
  localparam logic [31:0] BUSY     = 32'h1;
  localparam logic [31:0] DONE     = 32'h2;
  localparam logic [31:0] ABORTED  = 32'h4;

  localparam bit OKAY  = 1'b0;
  localparam bit ERROR = 1'b1;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;
  localparam logic [2:0] SIZE_WORD    = 3'b010;

  localparam logic [127:0] ACT_JUNK = {4{32'hDEAD_BEEF}};
  localparam logic [63:0]  WGT_JUNK = {2{32'hBAD0_CAFE}};

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_DROPS, READY_HOLD_LAST} ready_mode_t;

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================
  string       test_name;
  int          seed;
  real         clk_period;
  realtime     clk_high;
  realtime     clk_low;
  bit          armed;
  int          error_count;
  string       first_error;
  int unsigned rng;

  function automatic void finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first at %s", error_count, first_error);
    $finish;
  endfunction

  function automatic void fail(input string what);
    error_count++;
    if (error_count == 1)
      first_error = $sformatf("%0.3f ns: %s", $realtime, what);
    $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, what);
    if (error_count >= ERROR_LIMIT)
      finish_bench();
  endfunction

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int pct);
    return (rand32() % 100) < pct;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic    clk  = 1'b0;
  logic    hclk = 1'b0;
  bit      align_request;
  realtime align_offset;
  longint  cycle;

  initial begin : fabric_clock
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // An alignment request stretches one low phase so that the next rising
  // edge of clk falls align_offset after a rising edge of hclk.
  initial begin : compute_clock
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.941;
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low  = clk_period - clk_high;

    // First edge after the resets are asserted at 0.2 ns, so that no
    // register acts on its power-up state
    #0.5;
    forever begin
      if (align_request) begin
        @(posedge hclk);
        #(align_offset);
        align_request = 1'b0;
      end
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         rst_n     = 1'b1;
  logic         hresetn   = 1'b1;
  logic         act_valid = 1'b0;
  logic         act_ready;
  logic [127:0] act_data  = '0;
  logic         wgt_valid = 1'b0;
  logic         wgt_ready;
  logic [63:0]  wgt_data  = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic         res_last;
  logic         hsel      = 1'b0;
  logic [7:0]   haddr     = '0;
  logic [1:0]   htrans    = TRANS_IDLE;
  logic         hwrite    = 1'b0;
  logic [2:0]   hsize     = SIZE_WORD;
  logic [31:0]  hwdata    = '0;
  wire          hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [8:0]   scan_in   = '0;
  logic [8:0]   scan_out;

  gemm_core dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .act_valid (act_valid),
    .act_ready (act_ready),
    .act_data  (act_data),
    .wgt_valid (wgt_valid),
    .wgt_ready (wgt_ready),
    .wgt_data  (wgt_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_last  (res_last),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Reset observation
  // ==========================================================================
  realtime rst_fall;
  realtime hreset_fall;
  int      hreset_edges;

  // Procedures set these levels and trigger reset_change instead of writing
  // the pins, because a write from class code was seen not to reach logic
  // behind a continuous assignment in the simulator. Every input of the core
  // is driven from module scope for the same reason.
  logic rst_n_level     = 1'b1;
  logic hresetn_level   = 1'b1;
  logic test_mode_level = 1'b0;
  event reset_change;

  // The levels are in the list too, since two triggers of the event in one
  // time step can reach this block as one
  always @(reset_change or rst_n_level or hresetn_level or test_mode_level) begin
    rst_n     = rst_n_level;
    test_mode = test_mode_level;
    if (!hresetn_level)
      hresetn = 1'b0;
  end

  // Fabric reset release in step with hclk
  // AHB-Lite releases HRESETn after a rising edge of HCLK, within the port's
  // input budget, so the release waits for the next edge. A release on the
  // edge itself would leave the flops that hresetn clears directly split
  // between two cycles.
  always @(posedge hclk) begin
    if (hresetn_level && hresetn !== 1'b1)
      hresetn <= #(HRESET_RELEASE_DELAY) 1'b1;
  end

  always @(negedge rst_n)
    rst_fall = $realtime;

  always @(negedge hresetn)
    hreset_fall = $realtime;

  // The levels count too, because a procedure clears its expectations as it
  // sets them, possibly ahead of a monitor on the same edge
  function automatic bit compute_in_reset();
    return !rst_n || !hresetn || !rst_n_level || !hresetn_level;
  endfunction

  // True once a reset has been low since before the current edge
  function automatic bit compute_reset_settled();
    return (!rst_n && $realtime > rst_fall) || (!hresetn && $realtime > hreset_fall);
  endfunction

  // ==========================================================================
  // Job bookkeeping
  // ==========================================================================
  ovp_job       active_job;
  ovp_job       pending_job;
  int           job_number;
  int           jobs_done;
  logic [128:0] res_expect[$];
  int           beat_index;

  logic [127:0] act_queue[$];
  logic [63:0]  wgt_queue[$];
  int           act_allowed;
  int           act_accepted;
  int           wgt_allowed;
  int           wgt_accepted;

  // ==========================================================================
  // Activation and weight drivers
  // ==========================================================================
  int     act_gap_pct;
  int     wgt_gap_pct;
  bit     act_junk;
  bit     wgt_junk;
  bit     idle_ready_check = 1'b1;
  int     act_idle_edges;
  int     wgt_idle_edges;
  longint first_act_cycle = -1;
  longint last_act_cycle;
  int     window_vectors;

  // A transfer on the very edge at which a reset falls is void either way
  always @(posedge clk) begin : act_driver
    if (!compute_in_reset() && act_valid && act_ready === 1'b1) begin
      if (act_accepted >= act_allowed)
        fail($sformatf("activation vector %h accepted with no job data outstanding (%0d accepted)",
                       act_data, act_accepted));
      else if (act_queue.size() == 0 || act_data !== act_queue[0])
        fail("activation driver out of step with its queue");
      else
        void'(act_queue.pop_front());
      act_accepted++;
      if (first_act_cycle < 0)
        first_act_cycle = cycle;
      last_act_cycle = cycle;
      window_vectors++;
    end

    if (armed && idle_ready_check && act_accepted == act_allowed && act_ready === 1'b1) begin
      act_idle_edges++;
      if (act_idle_edges == 3)
        fail("act_ready high with no activation data owed to the job");
    end else begin
      act_idle_edges = 0;
    end

    if (act_queue.size() > 0) begin
      if ((act_valid && act_ready !== 1'b1) || !chance(act_gap_pct)) begin
        act_valid <= 1'b1;
        act_data  <= act_queue[0];
      end else begin
        act_valid <= 1'b0;
      end
    end else if (act_junk) begin
      act_valid <= 1'b1;
      act_data  <= ACT_JUNK;
    end else begin
      act_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin : wgt_driver
    if (!compute_in_reset() && wgt_valid && wgt_ready === 1'b1) begin
      if (wgt_accepted >= wgt_allowed)
        fail($sformatf("weight word %h accepted with no job data outstanding (%0d accepted)",
                       wgt_data, wgt_accepted));
      else if (wgt_queue.size() == 0 || wgt_data !== wgt_queue[0])
        fail("weight driver out of step with its queue");
      else
        void'(wgt_queue.pop_front());
      wgt_accepted++;
    end

    if (armed && idle_ready_check && wgt_accepted == wgt_allowed && wgt_ready === 1'b1) begin
      wgt_idle_edges++;
      if (wgt_idle_edges == 3)
        fail("wgt_ready high with no weight data owed to the job");
    end else begin
      wgt_idle_edges = 0;
    end

    if (wgt_queue.size() > 0) begin
      if ((wgt_valid && wgt_ready !== 1'b1) || !chance(wgt_gap_pct)) begin
        wgt_valid <= 1'b1;
        wgt_data  <= wgt_queue[0];
      end else begin
        wgt_valid <= 1'b0;
      end
    end else if (wgt_junk) begin
      wgt_valid <= 1'b1;
      wgt_data  <= WGT_JUNK;
    end else begin
      wgt_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Result monitor
  // ==========================================================================
  ready_mode_t  res_mode      = READY_ALWAYS;
  int           res_ready_pct = 100;
  bit           res_release;
  bit           res_stalled;
  logic [128:0] res_stalled_beat;
  longint       last_beat_cycle;

  function automatic string beat_diff(input logic [128:0] expected, input logic [128:0] seen);
    string text;
    int    beat;

    beat = beat_index % BEATS;
    text = $sformatf("result job %0d row %0d beat %0d:", job_number, beat_index / BEATS, beat);
    for (int i = 0; i < 4; i++)
      if (expected[32*i +: 32] !== seen[32*i +: 32])
        text = {text, $sformatf(" column %0d expected %h seen %h;", 4 * beat + i,
                                expected[32*i +: 32], seen[32*i +: 32])};
    if (expected[128] !== seen[128])
      text = {text, $sformatf(" res_last expected %b seen %b", expected[128], seen[128])};
    return text;
  endfunction

  always @(posedge clk) begin : result_monitor
    bit taken;

    taken = !compute_in_reset() && res_valid === 1'b1 && res_ready;
    if (taken) begin
      if (res_expect.size() == 0) begin
        fail($sformatf("result beat %h (res_last %b) taken with no beat expected", res_data, res_last));
      end else begin
        if ({res_last, res_data} !== res_expect[0])
          fail(beat_diff(res_expect[0], {res_last, res_data}));
        void'(res_expect.pop_front());
      end
      beat_index++;
      if (res_last === 1'b1)
        last_beat_cycle = cycle;
    end else if (armed && res_valid === 1'b1 && res_expect.size() == 0 && !compute_in_reset()) begin
      fail("res_valid high outside the result phase");
    end

    if (res_stalled && res_valid === 1'b1 && {res_last, res_data} !== res_stalled_beat)
      fail($sformatf("result beat changed while res_ready was low: held %h seen %h",
                     res_stalled_beat, {res_last, res_data}));
    res_stalled      = res_valid === 1'b1 && !res_ready;
    res_stalled_beat = {res_last, res_data};

    case (res_mode)
      READY_ALWAYS: res_ready <= 1'b1;
      READY_RANDOM: res_ready <= chance(res_ready_pct);
      READY_DROPS:  res_ready <= !res_ready || !chance(20);
      default: begin
        if (res_release) begin
          res_ready   <= 1'b1;
          res_release  = 1'b0;
        end else begin
          res_ready <= res_expect.size() > 1;
        end
      end
    endcase
  end

  // ==========================================================================
  // Reset and unknown-value checks
  // ==========================================================================
  always @(posedge clk) begin : compute_reset_check
    if (armed) begin
      if (compute_reset_settled()) begin
        if (act_ready !== 1'b0 || wgt_ready !== 1'b0 || res_valid !== 1'b0)
          fail($sformatf("compute side in reset but act_ready %b wgt_ready %b res_valid %b",
                         act_ready, wgt_ready, res_valid));
      end else if ($isunknown({act_ready, wgt_ready, res_valid, res_last})) begin
        fail($sformatf("unknown port control: act_ready %b wgt_ready %b res_valid %b res_last %b",
                       act_ready, wgt_ready, res_valid, res_last));
      end
    end
  end

  logic [31:0] model_ien;
  logic [31:0] model_len;
  logic [31:0] model_count;
  int          ien_quiet_edges;

  always @(posedge hclk) begin : fabric_reset_check
    if (!hresetn)
      hreset_edges++;
    else
      hreset_edges = 0;

    if ((model_ien & 32'h6) == 32'h0)
      ien_quiet_edges++;
    else
      ien_quiet_edges = 0;

    if (armed) begin
      if (!hresetn && $realtime > hreset_fall) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("fabric in reset but hreadyout %b hresp %b", hreadyout, hresp));
        if (hreset_edges > 2 && irq !== 1'b0)
          fail($sformatf("irq %b during fabric reset", irq));
      end else if ($isunknown({hreadyout, hresp, irq})) begin
        fail($sformatf("unknown fabric control: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
      end else if (ien_quiet_edges > 3 && irq !== 1'b0) begin
        fail("irq high with both interrupt enables clear");
      end
    end
  end

  // ==========================================================================
  // AHB-Lite protocol monitor
  // ==========================================================================
  bit monitor_data_phase;
  bit monitor_error_first;

  always @(posedge hclk) begin : ahb_monitor
    if (!hresetn) begin
      monitor_data_phase  = 1'b0;
      monitor_error_first = 1'b0;
    end else if (armed) begin
      if (monitor_data_phase) begin
        case ({hreadyout, hresp})
          2'b00: begin
            if (monitor_error_first)
              fail("ERROR response not completed in its second cycle");
          end
          2'b01: begin
            if (monitor_error_first)
              fail("ERROR response with a third cycle");
            monitor_error_first = 1'b1;
          end
          2'b10: begin
            if (monitor_error_first)
              fail("HRESP fell in the second cycle of an ERROR response");
            monitor_data_phase  = 1'b0;
            monitor_error_first = 1'b0;
          end
          2'b11: begin
            if (!monitor_error_first)
              fail("ERROR response without its first cycle (hreadyout low)");
            monitor_data_phase  = 1'b0;
            monitor_error_first = 1'b0;
          end
          default: fail($sformatf("unknown response hreadyout %b hresp %b", hreadyout, hresp));
        endcase
      end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b with no data phase of this core", hreadyout, hresp));
      end

      if (hsel && htrans[1] && hready === 1'b1)
        monitor_data_phase = 1'b1;
    end
  end

  // ==========================================================================
  // AHB-Lite manager
  // ==========================================================================
  class ahb_transfer;
    bit          write;
    bit          other;
    logic [1:0]  trans;
    logic [7:0]  addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          other_waits;
    bit          done;
    bit          aborted;
    bit          resp;
    logic [31:0] rdata;
    int          waits;
    realtime     end_time;
    bit          at_release;

    function new(input bit write, input logic [7:0] addr, input logic [31:0] wdata = '0,
                 input logic [2:0] size = SIZE_WORD, input logic [1:0] trans = TRANS_NONSEQ);
      this.write = write;
      this.addr  = addr;
      this.wdata = wdata;
      this.size  = size;
      this.trans = trans;
    endfunction
  endclass

  ahb_transfer ahb_work[$];
  int      ahb_submitted;
  int      ahb_finished;
  ahb_transfer engine_address;
  ahb_transfer engine_data;
  int      other_count;
  logic    other_phase = 1'b0;
  logic    other_ready = 1'b1;

  // The other target stands for the rest of the bus; its data phases drive hready
  assign hready = other_phase ? other_ready : hreadyout;

  task automatic drive_address(input ahb_transfer x);
    hsel   <= !x.other;
    haddr  <= x.addr;
    htrans <= x.trans;
    hwrite <= x.write;
    hsize  <= x.size;
  endtask

  task automatic drive_idle();
    hsel   <= 1'b0;
    haddr  <= '0;
    htrans <= TRANS_IDLE;
    hwrite <= 1'b0;
    hsize  <= SIZE_WORD;
  endtask

  function automatic void arm_job(input ovp_job job);
    active_job = job;
    job_number++;
    beat_index = 0;
    act_allowed += job.rows * job.passes;
    wgt_allowed += WORDS * job.passes;
    res_expect.delete();
    job.beats(res_expect);
  endfunction

  function automatic void arm_on_start(input ahb_transfer x);
    if (x.write && !x.other && x.trans[1] && x.addr == ADDR_CTRL && x.size == SIZE_WORD &&
        x.wdata[0] && x.resp == OKAY && pending_job != null) begin
      arm_job(pending_job);
      pending_job = null;
    end
  endfunction

  function automatic void close_xfer(input ahb_transfer x, input bit aborted);
    x.aborted  = aborted;
    x.done     = !aborted;
    x.end_time = $realtime;
    ahb_finished++;
  endfunction

  // Transfers queued in ahb_work run back to back, and a new address phase
  // starts while a data phase waits
  always @(posedge hclk) begin : ahb_engine
    ahb_transfer kept[$];

    if (!hresetn) begin
      kept.delete();
      if (engine_data != null)
        close_xfer(engine_data, 1'b1);
      if (engine_address != null)
        close_xfer(engine_address, 1'b1);
      engine_data    = null;
      engine_address = null;
      foreach (ahb_work[i])
        if (ahb_work[i].at_release)
          kept.push_back(ahb_work[i]);
        else
          close_xfer(ahb_work[i], 1'b1);
      ahb_work = kept;
      drive_idle();
      other_phase <= 1'b0;
      other_ready <= 1'b1;
    end else begin
      if (engine_data != null) begin
        if (engine_data.other) begin
          if (other_ready) begin
            close_xfer(engine_data, 1'b0);
            engine_data = null;
            other_phase <= 1'b0;
          end else begin
            other_count--;
            if (other_count <= 0)
              other_ready <= 1'b1;
          end
        end else if (hreadyout === 1'b1) begin
          engine_data.resp  = hresp;
          engine_data.rdata = hrdata;
          close_xfer(engine_data, 1'b0);
          arm_on_start(engine_data);
          engine_data = null;
        end else begin
          engine_data.waits++;
          if (engine_data.waits > AHB_WAIT_LIMIT) begin
            fail($sformatf("AHB data phase to 0x%02h held for %0d cycles", engine_data.addr,
                           engine_data.waits));
            close_xfer(engine_data, 1'b1);
            engine_data = null;
          end
        end
      end

      if (engine_address != null && engine_data == null && hready === 1'b1) begin
        engine_data    = engine_address;
        engine_address = null;
        hwdata <= engine_data.wdata;
        if (engine_data.other) begin
          other_phase <= 1'b1;
          other_ready <= engine_data.other_waits == 0;
          other_count  = engine_data.other_waits;
        end else begin
          other_phase <= 1'b0;
          other_ready <= 1'b1;
        end
      end

      if (engine_address == null) begin
        if (ahb_work.size() > 0) begin
          engine_address = ahb_work.pop_front();
          drive_address(engine_address);
        end else begin
          drive_idle();
        end
      end
    end
  end

  // A transfer queued for the release has its address phase on the bus as
  // hresetn rises, so that the first rising edge of hclk samples it
  always @(posedge hresetn) begin : ahb_release
    if (engine_address == null && ahb_work.size() > 0 && ahb_work[0].at_release) begin
      engine_address = ahb_work.pop_front();
      hsel   = !engine_address.other;
      haddr  = engine_address.addr;
      htrans = engine_address.trans;
      hwrite = engine_address.write;
      hsize  = engine_address.size;
    end
  end

  // ==========================================================================
  // STATUS poller
  // ==========================================================================
  bit          poll_enable;
  ahb_transfer     poll_list[$];
  logic [31:0] poll_last;
  int          poll_reads;

  function automatic void check_poll(input ahb_transfer x);
    if (x.resp !== OKAY) begin
      fail("STATUS read got ERROR");
      return;
    end
    poll_reads++;
    if (active_job != null && res_expect.size() > 0 && x.rdata !== BUSY)
      fail($sformatf("STATUS %h while job %0d still owes %0d result beats, expected BUSY only",
                     x.rdata, job_number, res_expect.size()));
    if (poll_last[0] === 1'b1 && x.rdata[0] == 1'b0 && x.rdata[2:1] == 2'b00)
      fail("STATUS.BUSY cleared with neither DONE nor ABORTED set");
    poll_last = x.rdata;
  endfunction

  // Reads STATUS back to back, four reads at a time, while poll_enable is set
  always @(posedge hclk) begin : status_poller
    bit      finished;
    ahb_transfer x;

    finished = 1'b1;
    foreach (poll_list[i])
      if (!poll_list[i].done && !poll_list[i].aborted)
        finished = 1'b0;
    if (finished) begin
      foreach (poll_list[i])
        if (poll_list[i].done)
          check_poll(poll_list[i]);
      poll_list.delete();
      if (poll_enable && hresetn) begin
        repeat (4) begin
          x = new(1'b0, ADDR_STATUS);
          poll_list.push_back(x);
          ahb_work.push_back(x);
        end
        ahb_submitted += 4;
      end
    end
  end

  // ==========================================================================
  // Address lists and crossing times
  // ==========================================================================
  localparam logic [7:0] MAPPED[6]    = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_ENABLE,
                                           ADDR_PASS_LEN, ADDR_PASS_COUNT};
  localparam logic [7:0] UNMAPPED[20] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09, 8'h0A,
                                           8'h0B, 8'h0E, 8'h11, 8'h13, 8'h16, 8'h18, 8'h1C, 8'h20,
                                           8'h40, 8'h80, 8'hFC, 8'hFF};

  realtime ready_rise;

  always @(posedge act_ready)
    ready_rise = $realtime;

  realtime irq_rise;

  always @(posedge irq)
    irq_rise = $realtime;

  // ==========================================================================
  // Procedures
  // ==========================================================================
  // Procedures live in a class so that the simulator compiles each of them
  // once rather than once for every call
  class bench;

    task automatic align_clk(input realtime offset);
      align_offset  = offset;
      align_request = 1'b1;
      while (align_request)
        @(posedge hclk);
    endtask


    // Reset asserted: nothing more is owed on any port
    function automatic void abort_traffic();
      act_queue.delete();
      wgt_queue.delete();
      res_expect.delete();
      act_allowed = act_accepted;
      wgt_allowed = wgt_accepted;
      active_job  = null;
      pending_job = null;
    endfunction

    // ========================================================================
    // Register access
    // ========================================================================
    function automatic void model_reset();
      model_ien   = '0;
      model_len   = '0;
      model_count = '0;
    endfunction

    function automatic string reg_name(input logic [7:0] addr);
      case (addr)
        ADDR_ID:         return "ID";
        ADDR_CTRL:       return "CTRL";
        ADDR_STATUS:     return "STATUS";
        ADDR_IRQ_ENABLE: return "IRQ_ENABLE";
        ADDR_PASS_LEN:   return "PASS_LEN";
        ADDR_PASS_COUNT: return "PASS_COUNT";
        default:         return "unmapped";
      endcase
    endfunction

    function automatic string direction(input bit write);
      if (write)
        return "write";
      return "read";
    endfunction

    function automatic string resp_name(input bit resp);
      if (resp)
        return "ERROR";
      return "OKAY";
    endfunction

    function automatic string describe(input ahb_transfer x);
      string text;

      text = $sformatf("%s %s (0x%02h, hsize %0d, htrans %0d)", direction(x.write),
                       reg_name(x.addr), x.addr, x.size, x.trans);
      if (x.write)
        text = {text, $sformatf(" of %h", x.wdata)};
      return text;
    endfunction

    function automatic void model_apply(input ahb_transfer x);
      if (x.done && x.write && x.resp == OKAY && x.trans[1] && !x.other)
        case (x.addr)
          ADDR_IRQ_ENABLE: model_ien   = x.wdata & 32'h0000_0006;
          ADDR_PASS_LEN:   model_len   = x.wdata & 32'h0000_00FF;
          ADDR_PASS_COUNT: model_count = x.wdata & 32'h0000_FFFF;
          default: ;
        endcase
    endfunction

    function automatic void expect_resp(input ahb_transfer x, input bit resp);
      if (!x.done)
        fail({describe(x), " did not complete"});
      else if (x.resp !== resp)
        fail($sformatf("%s: expected %s, seen %s", describe(x), resp_name(resp), resp_name(x.resp)));
      model_apply(x);
    endfunction

    function automatic void expect_read(input ahb_transfer x, input logic [31:0] expected);
      expect_resp(x, OKAY);
      if (x.done && x.resp == OKAY && x.rdata !== expected)
        fail($sformatf("%s: expected %h, seen %h", describe(x), expected, x.rdata));
    endfunction

    function automatic ahb_transfer wr(input logic [7:0] addr, input logic [31:0] data,
                                   input logic [2:0] size = 3'b010);
      ahb_transfer x = new(1'b1, addr, data, size);
      return x;
    endfunction

    function automatic ahb_transfer rd(input logic [7:0] addr, input logic [2:0] size = 3'b010);
      ahb_transfer x = new(1'b0, addr, '0, size);
      return x;
    endfunction

    // Queued transfers start at the next rising edge of hclk
    function automatic int ahb_queue(input ahb_transfer list[$], input bit at_release = 1'b0);
      foreach (list[i]) begin
        list[i].at_release = at_release;
        ahb_work.push_back(list[i]);
      end
      ahb_submitted += list.size();
      return ahb_submitted;
    endfunction

    task automatic ahb_wait(input int ticket);
      while (ahb_finished < ticket)
        @(posedge hclk);
    endtask

    task automatic ahb_run(input ahb_transfer list[$]);
      ahb_wait(ahb_queue(list));
    endtask

    task automatic run_one(input ahb_transfer x);
      ahb_transfer list[$];

      list.push_back(x);
      ahb_run(list);
    endtask

    task automatic write_reg(input logic [7:0] addr, input logic [31:0] data, input bit resp = OKAY);
      ahb_transfer x = wr(addr, data);

      run_one(x);
      expect_resp(x, resp);
    endtask

    task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
      ahb_transfer x = rd(addr);

      run_one(x);
      expect_resp(x, OKAY);
      data = x.rdata;
    endtask

    task automatic check_reg(input logic [7:0] addr, input logic [31:0] expected);
      ahb_transfer x = rd(addr);

      run_one(x);
      expect_read(x, expected);
    endtask

    task automatic check_registers();
      check_reg(ADDR_ID, ID_VALUE);
      check_reg(ADDR_CTRL, '0);
      check_reg(ADDR_IRQ_ENABLE, model_ien);
      check_reg(ADDR_PASS_LEN, model_len);
      check_reg(ADDR_PASS_COUNT, model_count);
    endtask

    task automatic check_irq(input logic [31:0] status);
      logic expected;

      repeat (3)
        @(posedge hclk);
      expected = |(status[2:1] & model_ien[2:1]);
      if (irq !== expected)
        fail($sformatf("irq %b with STATUS %h and IRQ_ENABLE %h, expected %b", irq, status, model_ien,
                       expected));
    endtask

    task automatic check_status(input logic [31:0] expected);
      check_reg(ADDR_STATUS, expected);
      check_irq(expected);
    endtask

    // ========================================================================
    // STATUS poller control
    // ========================================================================
    task automatic start_poller();
      poll_last   = 'x;
      poll_enable = 1'b1;
      while (poll_list.size() == 0)
        @(posedge hclk);
    endtask

    task automatic stop_poller();
      poll_enable = 1'b0;
      while (poll_list.size() > 0)
        @(posedge hclk);
    endtask

    // ========================================================================
    // Jobs
    // ========================================================================
    function automatic logic [7:0] random_code(input int outlier_pct);
      if (chance(outlier_pct)) begin
        if (rand32() % 2 == 0)
          return {4'b1000, 4'(rand32())};
        else
          return {4'(rand32()), 4'b1000};
      end
      return {4'(random_range(-7, 7)), 4'(random_range(-7, 7))};
    endfunction

    function automatic ovp_job random_job(input int rows, input int passes, input int outlier_pct = 15);
      ovp_job job = new(rows, passes);

      foreach (job.act[i])
        for (int b = 0; b < 16; b++)
          job.act[i][8*b +: 8] = random_code(outlier_pct);
      for (int p = 0; p < passes; p++)
        for (int i = 0; i < PAIR_ROWS; i++)
          for (int c = 0; c < COLS; c++)
            job.set_weight(p, i, c, random_code(outlier_pct));
      return job;
    endfunction

    // Columns below COLS/2 see only odd K rows and the rest only even K rows.
    // Weights change sign and size from pass to pass and every activation is
    // positive, so a row that swaps weights one vector early or late moves its
    // column sum in one direction and cannot be cancelled.
    function automatic ovp_job swap_job(input int rows, input int passes);
      ovp_job     job = new(rows, passes);
      logic [3:0] weight;
      logic [3:0] element;

      for (int p = 0; p < passes; p++) begin
        weight = (p % 2 == 1) ? 4'(-(1 + p % 7)) : 4'(1 + p % 7);
        for (int i = 0; i < PAIR_ROWS; i++)
          for (int c = 0; c < COLS; c++)
            job.set_weight(p, i, c, (c < COLS / 2) ? {weight, 4'h0} : {4'h0, weight});
        for (int m = 0; m < rows; m++) begin
          element = 4'(1 + (m + 3 * p) % 7);
          job.set_vector(p, m, {32{element}});
        end
      end
      return job;
    endfunction

    // Largest products of either sign, an outlier of 3 << 5 times another, in
    // the low element of each pair on even passes and the high one on odd passes
    function automatic logic [7:0] largest_code(input bit high, input bit negative);
      logic [3:0] outlier;

      outlier = negative ? 4'hF : 4'h7;
      return high ? {outlier, 4'b1000} : {4'b1000, outlier};
    endfunction

    function automatic ovp_job extreme_job(input int rows, input int passes);
      ovp_job job = new(rows, passes);

      for (int p = 0; p < passes; p++) begin
        for (int i = 0; i < PAIR_ROWS; i++)
          for (int c = 0; c < COLS; c++)
            job.set_weight(p, i, c, largest_code(p % 2 == 1, (p + c) % 3 == 2));
        for (int m = 0; m < rows; m++)
          job.set_vector(p, m, {16{largest_code(p % 2 == 1, m % 2 == 1)}});
      end
      return job;
    endfunction

    task automatic queue_job(input ovp_job job);
      foreach (job.act[i])
        act_queue.push_back(job.act[i]);
      foreach (job.wgt[i])
        wgt_queue.push_back(job.wgt[i]);
    endtask

    // Just after rst_n rises START can meet the crossed compute reset and get
    // ERROR, so the write is repeated up to attempts times
    task automatic write_start(input ovp_job job, input int attempts = 1);
      ahb_transfer x;

      for (int attempt = 0; attempt < attempts; attempt++) begin
        pending_job = job;
        x = wr(ADDR_CTRL, 32'h1);
        run_one(x);
        if (x.done && x.resp == OKAY)
          return;
      end
      pending_job = null;
      fail($sformatf("START of job M %0d P %0d refused %0d times", job.rows, job.passes, attempts));
    endtask

    task automatic start_job(input ovp_job job, input int attempts = 1);
      write_reg(ADDR_PASS_LEN, job.rows - 1);
      write_reg(ADDR_PASS_COUNT, job.passes - 1);
      write_start(job, attempts);
    endtask

    function automatic longint job_limit(input ovp_job job);
      int slowdown;

      slowdown = 2 + (act_gap_pct + wgt_gap_pct + 100 - res_ready_pct) / 15;
      return longint'(400 + slowdown * (job.passes * (job.rows + 100) + job.rows * BEATS));
    endfunction

    task automatic wait_beats(input bit watch_status);
      longint start;
      longint limit;

      if (active_job == null) begin
        fail("no job to finish");
        finish_bench();
      end
      start = cycle;
      limit = job_limit(active_job);
      if (watch_status)
        start_poller();
      while (res_expect.size() > 0 || act_accepted < act_allowed || wgt_accepted < wgt_allowed) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("job %0d (M %0d, P %0d) stalled for %0d cycles: activation %0d of %0d, weight words %0d of %0d, %0d result beats outstanding",
                         job_number, active_job.rows, active_job.passes, limit, act_accepted,
                         act_allowed, wgt_accepted, wgt_allowed, res_expect.size()));
          finish_bench();
        end
      end
      if (watch_status)
        stop_poller();
    endtask

    // BUSY clears when the last beat is taken and DONE then crosses over
    task automatic wait_done(input logic [31:0] expected, input bit clear = 1'b1);
      logic [31:0] status;

      for (int i = 0; i < 40; i++) begin
        read_reg(ADDR_STATUS, status);
        if (status[0] == 1'b0)
          break;
      end
      if (status !== expected)
        fail($sformatf("STATUS %h after job %0d, expected %h", status, job_number, expected));
      check_irq(status);
      if (clear) begin
        write_reg(ADDR_STATUS, DONE | ABORTED);
        check_status('0);
      end
    endtask

    task automatic finish_job(input bit watch_status = 1'b0, input logic [31:0] expected = DONE,
                              input bit clear = 1'b1);
      wait_beats(watch_status);
      wait_done(expected, clear);
      active_job = null;
      jobs_done++;
    endtask

    task automatic run_job(input ovp_job job, input bit watch_status = 1'b0);
      queue_job(job);
      start_job(job);
      finish_job(watch_status);
    endtask

    task automatic set_traffic(input int act_gap, input int wgt_gap, input ready_mode_t mode,
                               input int ready_pct = 100);
      act_gap_pct   = act_gap;
      wgt_gap_pct   = wgt_gap;
      res_mode      = mode;
      res_ready_pct = (mode == READY_RANDOM) ? ready_pct : (mode == READY_DROPS ? 80 : 100);
    endtask

    task automatic random_traffic();
      int choice;

      choice = random_range(0, 3);
      set_traffic(random_range(0, 3) * 20, random_range(0, 3) * 20,
                  choice == 0 ? READY_ALWAYS : (choice == 1 ? READY_DROPS : READY_RANDOM),
                  random_range(30, 90));
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    task automatic assert_resets(input bit compute, input bit fabric);
      if (compute)
        rst_n_level = 1'b0;
      if (fabric)
        hresetn_level = 1'b0;
      -> reset_change;
      abort_traffic();
      if (fabric)
        model_reset();
    endtask

    task automatic release_resets();
      rst_n_level   = 1'b1;
      hresetn_level = 1'b1;
      -> reset_change;
    endtask

    task automatic pulse_resets(input bit compute, input bit fabric);
      assert_resets(compute, fabric);
      #(RESET_MIN);
      release_resets();
    endtask

    task automatic initial_reset();
      #0.2;
      assert_resets(1'b1, 1'b1);
      #10.0;
      armed = 1'b1;
      #(RESET_MIN);
      release_resets();
      repeat (8)
        @(posedge hclk);
    endtask

    // Ports offer data with no job, which must not be taken
    task automatic junk_on(input bit on);
      act_junk = on;
      wgt_junk = on;
    endtask

    task automatic expect_no_job(input int cycles);
      junk_on(1'b1);
      repeat (cycles)
        @(posedge clk);
      if (act_ready !== 1'b0 || wgt_ready !== 1'b0)
        fail($sformatf("act_ready %b wgt_ready %b with no job started", act_ready, wgt_ready));
      junk_on(1'b0);
    endtask

    task automatic small_job(input int attempts = 1);
      ovp_job job = random_job(random_range(1, 4), random_range(1, 2), 20);

      queue_job(job);
      start_job(job, attempts);
      finish_job();
    endtask

    // Waits inside a running job for the stage chosen by kind, then for up to
    // one hclk period more so that the reset lands at any phase
    task automatic wait_stage(input int kind);
      int target;

      case (kind % 4)
        0: begin
          target = wgt_allowed - WORDS * active_job.passes + random_range(1, WORDS);
          while (wgt_accepted < target)
            @(posedge clk);
        end
        1: begin
          target = act_allowed - active_job.rows * active_job.passes + random_range(1, active_job.rows);
          while (act_accepted < target)
            @(posedge clk);
        end
        2: begin
          target = random_range(1, active_job.rows * BEATS - 1);
          while (beat_index < target)
            @(posedge clk);
        end
        default: #(random_range(1, 40) * 1.0);
      endcase
      #(random_range(0, 1999) * 0.001);
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================
    task automatic test_workload();
      ovp_job job = random_job(64, 16, 10);
      real    pct;

      write_reg(ADDR_IRQ_ENABLE, DONE);
      set_traffic(0, 0, READY_ALWAYS);
      queue_job(job);
      first_act_cycle = -1;
      window_vectors  = 0;
      start_job(job);
      finish_job();

      pct = 100.0 * window_vectors / real'(last_act_cycle - first_act_cycle + 1);
      $display("FIGURE accept_pct %0.1f", pct);
      $display("FIGURE cycles %0d", last_beat_cycle - first_act_cycle + 1);
      if (pct < 95.0)
        fail($sformatf("accepted activation vectors %0.1f%% of cycles, below 95%%", pct));
    endtask

    // ========================================================================
    // Test: random jobs under back-pressure
    // ========================================================================
    task automatic test_random();
      int     rows[$];
      int     passes[$];
      ovp_job job;
      ovp_job next;

      if (seed % 2 == 1) begin
        rows   = '{1, 256, 3};
        passes = '{4, 2, 3};
      end else begin
        rows   = '{256, 1, 2};
        passes = '{1, 3, 4};
      end
      repeat (5) begin
        rows.push_back(chance(50) ? random_range(1, 12) : random_range(13, 90));
        passes.push_back(random_range(1, 3));
      end

      write_reg(ADDR_IRQ_ENABLE, chance(50) ? DONE : DONE | ABORTED);
      next = random_job(rows[0], passes[0], 25);
      queue_job(next);
      foreach (rows[j]) begin
        job = next;
        random_traffic();
        $display("job %0d: M %0d P %0d, gaps act %0d%% wgt %0d%%, result ready mode %0d at %0d%%",
                 j, job.rows, job.passes, act_gap_pct, wgt_gap_pct, res_mode, res_ready_pct);
        repeat (random_range(0, 20))
          @(posedge clk);
        start_job(job);

        // The next job's data queues behind this one, so any vector taken past
        // this job's own is caught
        if (j + 1 < rows.size()) begin
          next = random_job(rows[j+1], passes[j+1], random_range(0, 3) * 15);
          if (chance(50))
            queue_job(next);
          else
            junk_on(1'b1);
        end
        finish_job(chance(50));
        junk_on(1'b0);
        if (j + 1 < rows.size() && act_queue.size() == 0)
          queue_job(next);
      end
    endtask

    // ========================================================================
    // Test: pass sequences
    // ========================================================================
    task automatic test_passes();
      ovp_job first;
      ovp_job second;

      write_reg(ADDR_IRQ_ENABLE, DONE);

      // accumulator bank turnaround at the shortest full-rate pass
      set_traffic(0, 0, READY_ALWAYS);
      $display("P 2, M 64 back to back");
      run_job(random_job(64, 2, 20));
      $display("P 3, M 64 back to back");
      run_job(random_job(64, 3, 20));

      // weight swap at abutting passes
      $display("weight swap, P 4, M 64");
      run_job(swap_job(64, 4));
      $display("weight swap, P 6, M 1");
      run_job(swap_job(1, 6));
      set_traffic(30, 30, READY_DROPS);
      $display("weight swap, P 5, M 3, with gaps");
      run_job(swap_job(3, 5));

      // exact sums at the largest products
      set_traffic(0, 0, READY_ALWAYS);
      $display("largest products, P 3, M 4");
      run_job(extreme_job(4, 3));

      $display("P 2, M 256");
      run_job(random_job(256, 2, 20));

      // one port far ahead of the other
      $display("weights ahead of activations");
      set_traffic(70, 0, READY_ALWAYS);
      run_job(random_job(20, 4, 20));
      $display("activations ahead of weights");
      set_traffic(0, 70, READY_RANDOM, 60);
      run_job(random_job(20, 4, 20));

      // back-to-back jobs with the second job's data offered early
      $display("back-to-back jobs");
      set_traffic(0, 0, READY_ALWAYS);
      first  = random_job(64, 2, 20);
      second = random_job(7, 3, 20);
      queue_job(first);
      start_job(first);
      queue_job(second);
      finish_job(1'b1);
      start_job(second);
      finish_job(1'b1);
    endtask

    // ========================================================================
    // Test: registers
    // ========================================================================

    task automatic test_regs();
      ahb_transfer     list[$];
      ahb_transfer     x;
      ovp_job      job;
      bit          irq_seen;

      // reset values
      $display("reset values");
      check_registers();
      check_status('0);

      // read and write
      $display("read and write");
      write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
      check_reg(ADDR_IRQ_ENABLE, 32'h6);
      write_reg(ADDR_IRQ_ENABLE, 32'h2);
      check_reg(ADDR_IRQ_ENABLE, 32'h2);
      write_reg(ADDR_PASS_LEN, 32'hFFFF_FFFF);
      check_reg(ADDR_PASS_LEN, 32'hFF);
      write_reg(ADDR_PASS_LEN, 32'h1234_5678);
      check_reg(ADDR_PASS_LEN, 32'h78);
      write_reg(ADDR_PASS_COUNT, 32'hFFFF_FFFF);
      check_reg(ADDR_PASS_COUNT, 32'hFFFF);
      write_reg(ADDR_PASS_COUNT, 32'h0001_ABCD);
      check_reg(ADDR_PASS_COUNT, 32'hABCD);
      write_reg(ADDR_ID, 32'hFFFF_FFFF);
      write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
      write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
      check_registers();
      check_status('0);

      // unmapped and unaligned addresses
      $display("unmapped addresses");
      foreach (UNMAPPED[i]) begin
        write_reg(UNMAPPED[i], 32'hFFFF_FFFF, ERROR);
        x = rd(UNMAPPED[i]);
        run_one(x);
        expect_resp(x, ERROR);
      end
      check_registers();
      check_status('0);

      // transfer sizes other than a word
      $display("transfer sizes");
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        foreach (MAPPED[i]) begin
          x = wr(MAPPED[i], (MAPPED[i] == ADDR_CTRL) ? 32'h1 : 32'hFFFF_FFFF, 3'(size));
          run_one(x);
          expect_resp(x, ERROR);
          x = rd(MAPPED[i], 3'(size));
          run_one(x);
          expect_resp(x, ERROR);
        end
      end
      check_registers();
      check_status('0);

      // transfers that are not taken
      $display("idle, busy and deselected transfers");
      list.delete();
      x = new(1'b1, ADDR_PASS_LEN, 32'h55, SIZE_WORD, TRANS_IDLE);
      list.push_back(x);
      x = new(1'b1, ADDR_PASS_COUNT, 32'h66, SIZE_WORD, TRANS_BUSY);
      list.push_back(x);
      x = new(1'b1, ADDR_CTRL, 32'h1, SIZE_WORD, TRANS_IDLE);
      list.push_back(x);
      x = wr(ADDR_IRQ_ENABLE, 32'h6);
      x.other = 1'b1;
      list.push_back(x);
      ahb_run(list);
      foreach (list[i])
        if (!list[i].other)
          expect_resp(list[i], OKAY);
      check_registers();
      check_status('0);

      // a burst, and a transfer held by another target's wait states
      $display("burst and hready");
      list.delete();
      list.push_back(wr(ADDR_PASS_LEN, 32'h11));
      x = new(1'b1, ADDR_PASS_COUNT, 32'h22, SIZE_WORD, TRANS_SEQ);
      list.push_back(x);
      x = wr(ADDR_PASS_LEN, 32'h99);
      x.other       = 1'b1;
      x.other_waits = 3;
      list.push_back(x);
      list.push_back(wr(ADDR_PASS_LEN, 32'h33));
      x = rd(ADDR_STATUS);
      x.other       = 1'b1;
      x.other_waits = 2;
      list.push_back(x);
      list.push_back(rd(ADDR_PASS_LEN));
      ahb_run(list);
      expect_resp(list[0], OKAY);
      expect_resp(list[1], OKAY);
      expect_resp(list[3], OKAY);
      expect_read(list[5], 32'h33);
      check_registers();

      // back-to-back mix with an error in the middle
      $display("pipelined accesses");
      list.delete();
      list.push_back(wr(ADDR_IRQ_ENABLE, 32'h4));
      list.push_back(rd(ADDR_IRQ_ENABLE));
      list.push_back(wr(ADDR_PASS_LEN, 32'h05));
      list.push_back(rd(8'h18));
      list.push_back(rd(ADDR_PASS_LEN));
      list.push_back(wr(8'h24, 32'hFFFF_FFFF));
      list.push_back(wr(ADDR_PASS_COUNT, 32'h09));
      list.push_back(rd(ADDR_PASS_COUNT));
      list.push_back(rd(ADDR_ID));
      ahb_run(list);
      expect_resp(list[0], OKAY);
      expect_read(list[1], 32'h4);
      expect_resp(list[2], OKAY);
      expect_resp(list[3], ERROR);
      expect_read(list[4], 32'h05);
      expect_resp(list[5], ERROR);
      expect_resp(list[6], OKAY);
      expect_read(list[7], 32'h09);
      expect_read(list[8], ID_VALUE);
      write_reg(ADDR_IRQ_ENABLE, '0);

      // writes while BUSY
      $display("writes while BUSY");
      job = random_job(2, 1);
      start_job(job);
      check_status(BUSY);
      write_reg(ADDR_CTRL, 32'h1, ERROR);
      write_reg(ADDR_CTRL, 32'h0, ERROR);
      write_reg(ADDR_PASS_LEN, 32'h77, ERROR);
      write_reg(ADDR_PASS_COUNT, 32'h77, ERROR);
      write_reg(ADDR_ID, 32'h77);
      write_reg(ADDR_STATUS, 32'h7);
      write_reg(ADDR_IRQ_ENABLE, 32'h6);
      write_reg(ADDR_IRQ_ENABLE, 32'h0);
      check_registers();
      check_status(BUSY);
      queue_job(job);
      finish_job(1'b1, DONE, 1'b0);

      // interrupt enables against DONE
      $display("DONE, IRQ_ENABLE and irq");
      check_status(DONE);
      write_reg(ADDR_IRQ_ENABLE, DONE);
      check_status(DONE);
      write_reg(ADDR_IRQ_ENABLE, ABORTED);
      check_status(DONE);
      write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);
      write_reg(ADDR_STATUS, BUSY | ABORTED);
      check_status(DONE);
      write_reg(ADDR_STATUS, DONE);
      check_status('0);

      // ABORTED from a compute reset, and its irq
      $display("ABORTED, IRQ_ENABLE and irq");
      job = random_job(2, 1);
      start_job(job);
      check_status(BUSY);
      pulse_resets(1'b1, 1'b0);
      repeat (8)
        @(posedge hclk);
      check_status(ABORTED);
      write_reg(ADDR_IRQ_ENABLE, DONE);
      check_status(ABORTED);
      write_reg(ADDR_IRQ_ENABLE, ABORTED);
      check_status(ABORTED);
      write_reg(ADDR_STATUS, DONE);
      check_status(ABORTED);
      write_reg(ADDR_STATUS, ABORTED);
      check_status('0);
      expect_no_job(20);

      // CTRL writes while the compute side is in reset
      $display("CTRL while compute in reset");
      assert_resets(1'b1, 1'b0);
      repeat (8)
        @(posedge hclk);
      write_reg(ADDR_CTRL, 32'h1, ERROR);
      write_reg(ADDR_CTRL, 32'h0, ERROR);
      list.delete();
      list.push_back(wr(ADDR_CTRL, 32'h1));
      list.push_back(wr(ADDR_PASS_LEN, 32'h21));
      list.push_back(wr(ADDR_PASS_COUNT, 32'h2));
      ahb_run(list);
      expect_resp(list[0], ERROR);
      expect_resp(list[1], OKAY);
      expect_resp(list[2], OKAY);
      check_registers();
      check_status('0);
      #(RESET_MIN);
      release_resets();
      expect_no_job(20);
      check_status('0);
      job = random_job(34, 3);
      queue_job(job);
      write_start(job, 4);
      finish_job();

      // a second write right behind START
      $display("writes pipelined behind START");
      for (int variant = 0; variant < 8; variant++) begin
        job = random_job(3, 2);
        queue_job(job);
        write_reg(ADDR_PASS_LEN, 32'h2);
        write_reg(ADDR_PASS_COUNT, 32'h1);
        list.delete();
        list.push_back(wr(ADDR_CTRL, (variant == 7) ? 32'h0 : 32'h1));
        case (variant)
          0: list.push_back(wr(ADDR_PASS_LEN, 32'hC0));
          1: list.push_back(wr(ADDR_PASS_COUNT, 32'h5));
          2: list.push_back(wr(ADDR_CTRL, 32'h1));
          3: list.push_back(wr(ADDR_CTRL, 32'h0));
          4: list.push_back(wr(ADDR_IRQ_ENABLE, 32'h2));
          5: list.push_back(rd(ADDR_STATUS));
          6: list.push_back(wr(ADDR_STATUS, 32'h6));
          default: list.push_back(wr(ADDR_PASS_LEN, 32'h2));
        endcase
        pending_job = job;
        ahb_run(list);
        expect_resp(list[0], OKAY);
        case (variant)
          0, 1, 2, 3: expect_resp(list[1], ERROR);
          5: expect_read(list[1], BUSY);
          default: expect_resp(list[1], OKAY);
        endcase
        if (variant == 7) begin
          pending_job = null;
          check_status('0);
          act_queue.delete();
          wgt_queue.delete();
          expect_no_job(20);
        end else begin
          check_registers();
          finish_job();
        end
        write_reg(ADDR_IRQ_ENABLE, '0);
      end

      // STATUS and PASS_LEN right behind START, clk phase stepped over an hclk period
      $display("STATUS right behind START across clk phases");
      for (int step = 0; step < 16; step++) begin
        align_clk(0.05 + step * 0.125);
        job = random_job(1 + step % 3, 1);
        queue_job(job);
        write_reg(ADDR_PASS_LEN, job.rows - 1);
        write_reg(ADDR_PASS_COUNT, 32'h0);
        list.delete();
        list.push_back(wr(ADDR_CTRL, 32'h1));
        list.push_back(rd(ADDR_STATUS));
        list.push_back(wr(ADDR_PASS_LEN, 32'h3F));
        list.push_back(rd(ADDR_STATUS));
        list.push_back(rd(ADDR_PASS_LEN));
        pending_job = job;
        ahb_run(list);
        expect_resp(list[0], OKAY);
        expect_read(list[1], BUSY);
        expect_resp(list[2], ERROR);
        expect_read(list[3], BUSY);
        expect_read(list[4], job.rows - 1);
        finish_job();
      end

      // an event beats a clearing write in the same cycle
      $display("DONE and ABORTED against back-to-back clears");
      for (int kind = 0; kind < 2; kind++) begin
        write_reg(ADDR_IRQ_ENABLE, kind == 0 ? DONE : ABORTED);
        job = random_job(2, 1);
        queue_job(job);
        res_mode = READY_HOLD_LAST;
        start_job(job);
        while (!(res_expect.size() == 1 && res_valid === 1'b1))
          @(posedge clk);
        @(posedge hclk);
        list.delete();
        repeat (40)
          list.push_back(wr(ADDR_STATUS, DONE | ABORTED));
        irq_seen = 1'b0;
        fork
          ahb_run(list);
          begin
            repeat (6)
              @(posedge hclk);
            if (kind == 0) begin
              @(negedge clk);
              res_release = 1'b1;
            end else begin
              pulse_resets(1'b1, 1'b0);
            end
          end
          begin
            repeat (44) begin
              @(posedge hclk);
              if (irq === 1'b1)
                irq_seen = 1'b1;
            end
          end
        join
        foreach (list[i])
          expect_resp(list[i], OKAY);
        if (!irq_seen)
          fail($sformatf("%s lost against clearing writes: irq never rose",
                         (kind == 0) ? string'("DONE") : string'("ABORTED")));
        res_mode = READY_ALWAYS;
        repeat (8)
          @(posedge hclk);
        check_status('0);
        if (kind == 0) begin
          active_job = null;
          jobs_done++;
        end else begin
          small_job(4);
        end
      end
      write_reg(ADDR_IRQ_ENABLE, '0);
    endtask

    // ========================================================================
    // Test: compute reset alone
    // ========================================================================
    task automatic compute_reset_recovery(input int iteration);
      if (iteration % 2 == 0) begin
        // first access: START as soon as rst_n has risen
        ovp_job job = random_job(random_range(1, 6), 1, 20);

        queue_job(job);
        write_reg(ADDR_PASS_LEN, job.rows - 1);
        write_reg(ADDR_PASS_COUNT, '0);
        write_start(job, 8);
        finish_job(1'b0, DONE | ABORTED);
      end else begin
        expect_no_job(24);
        check_status(ABORTED);
        write_reg(ADDR_STATUS, ABORTED);
        check_status('0);
        small_job();
      end
    endtask

    task automatic test_reset_compute();
      ovp_job job;

      write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);

      // idle, after 0, 1 and 2 jobs: no event at all
      for (int jobs = 0; jobs < 3; jobs++) begin
        $display("compute reset while idle after %0d jobs", jobs_done);
        junk_on(1'b1);
        pulse_resets(1'b1, 1'b0);
        expect_no_job(24);
        check_status('0);
        small_job(4);
      end

      // in mid-traffic, released at several clk phases
      for (int iteration = 0; iteration < 12; iteration++) begin
        align_clk(0.05 + ((iteration * 5) % 16) * 0.125);
        if (iteration % 3 == 2)
          small_job();
        random_traffic();
        job = random_job(random_range(8, 40), 2, 20);
        queue_job(job);
        start_job(job);
        $display("compute reset at stage %0d of a job, %0d jobs done", iteration % 4, jobs_done);
        start_poller();
        wait_stage(iteration);
        junk_on(1'b1);
        pulse_resets(1'b1, 1'b0);
        stop_poller();
        junk_on(1'b0);
        compute_reset_recovery(iteration);
      end

      // rst_n falling around an hclk edge while STATUS is read back to back
      for (int step = 0; step < 11; step++) begin
        set_traffic(0, 0, READY_ALWAYS);
        job = random_job(40, 2, 20);
        queue_job(job);
        start_job(job);
        start_poller();
        while (act_accepted < act_allowed - 60)
          @(posedge clk);
        @(posedge hclk);
        #(HCLK_PERIOD - 0.1 + step * 0.02);
        $display("compute reset %0.3f ns from an hclk edge", -0.1 + step * 0.02);
        pulse_resets(1'b1, 1'b0);
        stop_poller();
        compute_reset_recovery(step + 1);
      end
    endtask

    // ========================================================================
    // Test: fabric reset alone
    // ========================================================================
    // Releases hresetn, and rst_n too with release_compute, with the first
    // access's address phase already on the bus
    task automatic first_fabric_access(input int kind, input bit release_compute);
      ahb_transfer x;
      ahb_transfer list[$];
      ovp_job  job;
      int      ticket;

      case (kind % 4)
        0: x = wr(ADDR_PASS_LEN, 32'h5A);
        1: x = wr(ADDR_IRQ_ENABLE, 32'h6);
        2: begin
          // defaults give M 1 and P 1
          job = random_job(1, 1, 20);
          queue_job(job);
          pending_job = job;
          x = wr(ADDR_CTRL, 32'h1);
        end
        default: x = rd(ADDR_ID);
      endcase
      list.push_back(x);
      ticket = ahb_queue(list, 1'b1);
      if (release_compute)
        rst_n_level = 1'b1;
      hresetn_level = 1'b1;
      -> reset_change;
      ahb_wait(ticket);
      $display("first access after hresetn: %s, %0d wait states", describe(x), x.waits);

      if (kind % 4 == 3) begin
        expect_read(x, ID_VALUE);
      end else begin
        expect_resp(x, OKAY);
        if (kind % 4 == 2)
          finish_job();
        else
          check_registers();
      end
    endtask

    task automatic fabric_reset_recovery(input int kind);
      first_fabric_access(kind, 1'b1);
      expect_no_job(24);
      check_registers();
      check_status('0);
      write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);
      small_job();
    endtask

    task automatic test_reset_fabric();
      ovp_job job;

      write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);

      // idle, after 0, 1 and 2 jobs: no job appears
      for (int jobs = 0; jobs < 3; jobs++) begin
        $display("fabric reset while idle after %0d jobs", jobs_done);
        junk_on(1'b1);
        assert_resets(1'b0, 1'b1);
        #(RESET_MIN);
        junk_on(1'b0);
        fabric_reset_recovery(jobs);
      end

      // in mid-traffic, released at several phases
      for (int iteration = 0; iteration < 12; iteration++) begin
        align_clk(0.05 + ((iteration * 7) % 16) * 0.125);
        if (iteration % 3 == 1)
          small_job();
        random_traffic();
        job = random_job(random_range(8, 40), 2, 20);
        queue_job(job);
        start_job(job);
        $display("fabric reset at stage %0d of a job, %0d jobs done", iteration % 4, jobs_done);
        start_poller();
        wait_stage(iteration);
        @(posedge hclk);
        #(0.1 + (iteration % 10) * 0.19);
        assert_resets(1'b0, 1'b1);
        stop_poller();
        #(RESET_MIN);
        fabric_reset_recovery(iteration);
      end
    endtask

    // ========================================================================
    // Test: both resets
    // ========================================================================
    task automatic test_reset_both();
      int      kinds[3] = '{0, 1, 3};
      ovp_job  job;
      realtime lead;

      for (int iteration = 0; iteration < 12; iteration++) begin
        write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);
        align_clk(0.05 + ((iteration * 3) % 16) * 0.125);
        if (iteration % 2 == 1)
          small_job();
        random_traffic();
        job = random_job(random_range(8, 40), 2, 20);
        queue_job(job);
        start_job(job);
        start_poller();
        wait_stage(iteration);
        @(posedge hclk);
        #(0.1 + (iteration % 10) * 0.19);
        lead = random_range(2, 20) * 1.0 + 0.013 * iteration;
        case (iteration % 4)
          0: begin
            $display("both resets together, %0d jobs done", jobs_done);
            assert_resets(1'b1, 1'b1);
            stop_poller();
            #(RESET_MIN);
            first_fabric_access(kinds[iteration / 4], 1'b1);
          end
          1: begin
            $display("both resets, rst_n released %0.3f ns first", lead);
            assert_resets(1'b1, 1'b1);
            stop_poller();
            #(RESET_MIN);
            rst_n_level = 1'b1;
            -> reset_change;
            #(lead);
            first_fabric_access(kinds[iteration / 4], 1'b0);
          end
          2: begin
            $display("both resets, hresetn released %0.3f ns first", lead);
            assert_resets(1'b1, 1'b1);
            stop_poller();
            #(RESET_MIN);
            first_fabric_access(1, 1'b0);
            write_reg(ADDR_CTRL, 32'h1, ERROR);
            check_status('0);
            if (hreset_fall + RESET_MIN + lead > $realtime)
              #(hreset_fall + RESET_MIN + lead - $realtime);
            rst_n_level = 1'b1;
            -> reset_change;
          end
          default: begin
            $display("rst_n then hresetn %0.3f ns later, overlapping", lead);
            assert_resets(1'b1, 1'b0);
            #(lead);
            assert_resets(1'b0, 1'b1);
            stop_poller();
            #(RESET_MIN - lead);
            rst_n_level = 1'b1;
            -> reset_change;
            #(lead);
            first_fabric_access(0, 1'b0);
          end
        endcase
        expect_no_job(24);
        check_registers();
        check_status('0);
        write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);
        small_job(8);
      end

      // synchronizers bypassed in test mode
      $display("both resets in test mode");
      test_mode_level = 1'b1;
      -> reset_change;
      pulse_resets(1'b1, 1'b1);
      repeat (4)
        @(posedge hclk);
      test_mode_level = 1'b0;
      -> reset_change;
      expect_no_job(24);
      check_registers();
      check_status('0);
      small_job(8);
    endtask

    // ========================================================================
    // Test: resets across the START crossing
    // ========================================================================

    task automatic test_reset_start();
      ahb_transfer     x;
      ahb_transfer     list[$];
      realtime     start_edge;
      realtime     window;
      realtime     delta;
      logic [31:0] status;
      int          errors_seen;
      int          aborts_seen;

      write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);

      // measure the crossing: START data phase end to act_ready
      write_reg(ADDR_PASS_LEN, 32'h3);
      write_reg(ADDR_PASS_COUNT, '0);
      idle_ready_check = 1'b0;
      ready_rise       = 0;
      x = wr(ADDR_CTRL, 32'h1);
      run_one(x);
      expect_resp(x, OKAY);
      repeat (40)
        @(posedge clk);
      if (ready_rise <= x.end_time)
        fail("act_ready did not rise after START");
      window = ready_rise - x.end_time;
      $display("START data phase to act_ready: %0.3f ns", window);
      pulse_resets(1'b1, 1'b0);
      idle_ready_check = 1'b1;
      repeat (8)
        @(posedge hclk);
      write_reg(ADDR_STATUS, ABORTED);
      small_job(4);

      for (int fabric = 0; fabric < 2; fabric++) begin
        errors_seen = 0;
        aborts_seen = 0;
        for (int step = 0; step < 40; step++) begin
          delta = -9.9 + step * (window + 16.0) / 40.0;
          align_clk(0.05 + ((step * 7) % 16) * 0.125);
          write_reg(ADDR_PASS_LEN, 32'h3);
          write_reg(ADDR_PASS_COUNT, '0);
          idle_ready_check = 1'b0;
          x = wr(ADDR_CTRL, 32'h1);
          list.delete();
          list.push_back(x);
          @(posedge hclk);
          start_edge = $realtime;
          fork
            begin
              #(2.0 * HCLK_PERIOD + 0.1);
              ahb_run(list);
            end
            begin
              #(5.0 * HCLK_PERIOD + delta);
              assert_resets(fabric == 0, fabric == 1);
              #(RESET_MIN);
              junk_on(1'b1);
              release_resets();
            end
          join
          // ERROR takes one cycle more than OKAY
          if (x.done && x.end_time != start_edge + (x.resp ? 6.0 : 5.0) * HCLK_PERIOD)
            fail($sformatf("START data phase ended %0.3f ns after its start edge, %0.1f ns expected",
                           x.end_time - start_edge, (x.resp ? 6.0 : 5.0) * HCLK_PERIOD));
          idle_ready_check = 1'b1;
          expect_no_job(24);
          repeat (8)
            @(posedge hclk);
          if (fabric == 0) begin
            // OKAY gives ABORTED; ERROR (START met the crossed reset) changes nothing
            if (!x.done) begin
              fail($sformatf("START with rst_n at %0.3f ns did not complete", delta));
            end else begin
              status = (x.resp == OKAY) ? ABORTED : 32'h0;
              if (x.resp == OKAY)
                aborts_seen++;
              else
                errors_seen++;
              check_status(status);
              write_reg(ADDR_STATUS, ABORTED);
            end
          end else begin
            check_registers();
            check_status('0);
            write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);
          end
          small_job(8);
        end
        if (fabric == 0)
          $display("START crossing sweep with rst_n: %0d ERROR, %0d ABORTED", errors_seen, aborts_seen);
      end
    endtask

    // ========================================================================
    // Test: resets across the DONE crossing
    // ========================================================================

    // Holds the last beat, lets it go and returns the edge that takes it
    task automatic release_last_beat(output realtime taken_at);
      while (!(res_expect.size() == 1 && res_valid === 1'b1))
        @(posedge clk);
      @(negedge clk);
      res_release = 1'b1;
      @(posedge clk);
      taken_at = $realtime + clk_period;
    endtask

    task automatic test_reset_done();
      ovp_job      job;
      realtime     taken_at;
      realtime     window;
      realtime     delta;
      logic [31:0] status;
      int          done_seen;
      int          aborts_seen;

      write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);
      set_traffic(0, 0, READY_HOLD_LAST);

      // measure the crossing: last beat to irq
      job = random_job(2, 1, 20);
      queue_job(job);
      start_job(job);
      irq_rise = 0;
      release_last_beat(taken_at);
      finish_job();
      if (irq_rise <= taken_at)
        fail("irq did not rise after the last beat");
      window = irq_rise - taken_at;
      $display("last beat to irq: %0.3f ns", window);

      for (int fabric = 0; fabric < 2; fabric++) begin
        done_seen   = 0;
        aborts_seen = 0;
        for (int step = 0; step < 40; step++) begin
          delta = -0.8 + step * (window + 4.0) / 40.0;
          align_clk(0.05 + ((step * 5) % 16) * 0.125);
          job = random_job(random_range(1, 3), 1, 20);
          queue_job(job);
          start_job(job);
          release_last_beat(taken_at);
          #(taken_at - $realtime + delta);
          assert_resets(fabric == 0, fabric == 1);
          #(RESET_MIN);
          junk_on(1'b1);
          release_resets();
          expect_no_job(24);
          repeat (8)
            @(posedge hclk);
          if (fabric == 0) begin
            read_reg(ADDR_STATUS, status);
            if (status == DONE)
              done_seen++;
            else
              aborts_seen++;
            if (status != DONE && status != ABORTED)
              fail($sformatf("STATUS %h after rst_n %0.3f ns from the last beat, DONE or ABORTED expected",
                             status, delta));
            if (delta < 0.0 && status != ABORTED)
              fail($sformatf("STATUS %h after rst_n %0.3f ns before the last beat, ABORTED expected",
                             status, delta));
            check_irq(status);
            write_reg(ADDR_STATUS, DONE | ABORTED);
            if (status == DONE)
              jobs_done++;
          end else begin
            repeat (20)
              @(posedge hclk);
            check_registers();
            check_status('0);
            write_reg(ADDR_IRQ_ENABLE, DONE | ABORTED);
          end
          res_mode = READY_ALWAYS;
          small_job(8);
          res_mode = READY_HOLD_LAST;
        end
        if (fabric == 0) begin
          $display("DONE crossing sweep with rst_n: %0d DONE, %0d ABORTED", done_seen, aborts_seen);
          if (done_seen == 0 || aborts_seen == 0)
            fail("rst_n sweep did not cover both outcomes of the DONE crossing");
        end
      end
      res_mode = READY_ALWAYS;
    endtask

    task automatic run_test(input string name);
      case (name)
        "workload":      test_workload();
        "random":        test_random();
        "passes":        test_passes();
        "regs":          test_regs();
        "reset_compute": test_reset_compute();
        "reset_fabric":  test_reset_fabric();
        "reset_both":    test_reset_both();
        "reset_start":   test_reset_start();
        "reset_done":    test_reset_done();
        default:         fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    bench procedures;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (rng == 0)
      rng = 1;
    procedures = new;
    procedures.model_reset();
    procedures.initial_reset();
    procedures.run_test(test_name);

    repeat (20)
      @(posedge clk);
    if (res_expect.size() != 0 || act_queue.size() != 0 || wgt_queue.size() != 0)
      fail($sformatf("test ended with %0d beats, %0d vectors and %0d weight words outstanding",
                     res_expect.size(), act_queue.size(), wgt_queue.size()));
    $display("%s: %0d jobs completed, %0d cycles of clk", test_name, jobs_done, cycle);
    finish_bench();
  end

  initial begin : watchdog
    real limit_us;

    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 400.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, limit_us));
    finish_bench();
  end

endmodule
