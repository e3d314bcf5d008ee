// Cluster testbench

`timescale 1ns/1ps

module vpe_tb;
  import vpe_model_pkg::*;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ABANDONED = 2;

  // Start window of an enable while tokens flow
  localparam int WINDOW_SLACK = 48;
  localparam int WINDOW_AHEAD = 400;

  // Shared output queue of the drain merge
  localparam int DRAIN_OUTPUT_ENTRIES = 3;

  // Errors before a run stops
  localparam int ERROR_LIMIT = 20;

  typedef struct {
    int bank;
    int row;
    word_t data;
    bit racing;
  } fill_word_t;

  typedef struct {
    bit write;
    int address;
    int data;
    longint ticket;
    bit patient;
  } apb_request_t;

  // Run settings
  string test_name;
  int seed;
  real clk_period_ns;
  longint watchdog_cycles;

  // Clocks, resets and ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic act_valid;
  wire act_ready;
  logic [127:0] act_data;
  logic fill_valid;
  wire fill_ready;
  logic [10:0] fill_addr;
  logic [127:0] fill_data;
  wire drain_valid;
  logic drain_ready;
  wire [6:0] drain_tag;
  wire [127:0] drain_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  vpe_cluster dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .act_valid(act_valid),
    .act_ready(act_ready),
    .act_data(act_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_tag(drain_tag),
    .drain_data(drain_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  vpe_model model = new();
  vpe_random random = new(1);
  int errors;
  longint cycle;
  longint pclk_cycle;
  bit checking;
  bit hold_checks;
  bit started;
  bit verbose;

  // Stream driver state
  word_t act_queue[$];
  bit auto_tokens;
  int act_gap_percent;
  bit act_taken;
  longint last_accept_cycle;
  longint act_stall_run;
  longint act_stall_longest;

  // Fill driver state
  fill_word_t fill_queue[$];
  fill_word_t fill_current;
  int fill_gap_percent;
  bit fill_taken;
  longint fills_accepted;

  // Drain monitor state
  int drain_mode;
  int drain_ready_percent;
  bit drain_waiting;
  logic [6:0] held_tag;
  logic [127:0] held_data;
  longint drained[PES];
  word_t last_result[PES];
  longint drained_total;
  bit print_results;

  // Issue order check state
  bit order_check[PES];
  int order_skip[PES];
  int order_last[PES];
  longint order_checked;

  // APB master state
  apb_request_t apb_requests[$];
  longint apb_issued;
  longint apb_done;
  event apb_requested;
  event apb_completed;
  int apb_read_data[longint];
  int apb_response[longint];
  int apb_gap_max;
  longint apb_accesses;
  int apb_longest;

  // Reset monitor state
  int reset_low_cycles;
  int apb_reset_low_cycles;
  longint reset_release_pclk;
  bit apb_immediate;

  // Core reset port check state
  real reset_rise_ns;
  real reset_exit_cycles;
  bit reset_exit_done;
  bit drain_quiet;

  // Enables of forwarding contexts
  longint forward_enables;

  // Random bits that the slave must ignore
  vpe_random apb_noise = new(7);

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0d] %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Clocks

  initial begin
    real clk_scale;
    clk_period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", clk_period_ns));

    // Scale the core clock where a run asks for it
    // The clocks are asynchronous, so the handshake must hold each access until its acknowledge at any ratio. At 1.7 times
    // the period the core takes an access more than one pclk cycle after the request.
    if ($value$plusargs("clk_scale=%f", clk_scale)) begin
      clk_period_ns = clk_period_ns * clk_scale;
    end
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start pclk at an unrelated phase
  initial begin
    pclk = 1'b0;
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
  end

  // Drive and sample at falling edges, because every DUT output comes from a rising-edge flop.

  // Drive the activation stream
  always @(negedge clk) begin
    if (auto_tokens && act_queue.size() == 0) act_queue.push_back(random.word());
    if (act_taken || !act_valid) begin
      if (act_queue.size() > 0 && !random.chance(act_gap_percent)) begin
        act_valid = 1'b1;
        act_data = act_queue.pop_front();
      end else begin
        act_valid = 1'b0;
      end
    end
    act_taken = act_valid && act_ready;
    if (act_taken) begin
      model.push_token(act_data);
      last_accept_cycle = cycle;
      act_stall_run = 0;
    end else if (act_valid) begin
      act_stall_run++;
      if (act_stall_run > act_stall_longest) act_stall_longest = act_stall_run;
    end
  end

  // Drive the fill port
  always @(negedge clk) begin
    if (fill_taken || !fill_valid) begin
      if (fill_queue.size() > 0 && !random.chance(fill_gap_percent)) begin
        fill_current = fill_queue.pop_front();
        fill_valid = 1'b1;
        fill_addr = {fill_current.bank[2:0], fill_current.row[7:0]};
        fill_data = fill_current.data;
      end else begin
        fill_valid = 1'b0;
      end
    end
    fill_taken = fill_valid && fill_ready;
    if (fill_taken) begin
      string problem;
      problem = model.fill(fill_current.bank, fill_current.row, fill_current.data, fill_current.racing);
      if (problem != "") fail(problem);
      fills_accepted++;
    end
  end

  // Take and check drained results
  always @(negedge clk) begin
    case (drain_mode)
      0: drain_ready = 1'b1;
      1: drain_ready = random.chance(drain_ready_percent);
      default: drain_ready = 1'b0;
    endcase

    // Hold a result until it is taken
    if (hold_checks && drain_waiting) begin
      if (drain_valid !== 1'b1 || drain_tag !== held_tag || drain_data !== held_data) begin
        fail("drain result changed or was withdrawn before its transfer");
      end
    end
    drain_waiting = hold_checks && drain_valid === 1'b1 && !drain_ready;
    held_tag = drain_tag;
    held_data = drain_data;

    if (checking && drain_valid === 1'b1 && drain_ready) begin
      string problem;
      int pe;
      int index;
      pe = int'(drain_tag[6:4]);
      index = int'(drain_tag[3:0]);
      if ($isunknown(drain_tag) || $isunknown(drain_data)) begin
        fail("drain result holds unknown bits");
      end else begin
        problem = model.check(pe, index, drain_data);
        if (problem != "") fail($sformatf("drain pe %0d context %0d: %s", pe, index, problem));
        if (print_results) note($sformatf("result pe %0d context %0d: %032h", pe, index, drain_data));
        drained[pe]++;
        last_result[pe] = drain_data;
        drained_total++;

        // Expect the next context round-robin
        if (order_check[pe]) begin
          if (order_skip[pe] > 0) begin
            order_skip[pe]--;
          end else begin
            order_checked++;
            if (index != (order_last[pe] + 1) % model.contexts) fail($sformatf("pe %0d issued context %0d after context %0d with every context ready", pe, index, order_last[pe]));
          end
          order_last[pe] = index;
        end
      end
    end else if (checking && $isunknown(drain_valid)) begin
      fail("drain_valid is unknown");
    end
  end

  // Check ports in core reset
  always @(negedge clk) begin
    if (!rst_n) reset_low_cycles++;
    else reset_low_cycles = 0;
    if (reset_low_cycles > 3) begin
      if (act_ready !== 1'b0 || fill_ready !== 1'b0 || drain_valid !== 1'b0) begin
        fail($sformatf("port active in core reset: act_ready %b fill_ready %b drain_valid %b", act_ready, fill_ready, drain_valid));
      end
    end
  end

`ifdef VPE_RTL_PROBES
  // Watch the forward valids of the top through each core reset
  // The window opens at the first edge at which the top's registered core reset acts and closes at the next enable of
  // a forwarding context. A pulse inside it carries a result from before the reset, which a tile drops at an idle
  // context without a trace at the cluster ports, so only this probe inside the top sees it. Gate netlists do not
  // keep these names, so the probe is compiled only where VPE_RTL_PROBES is defined.
  bit forward_window;
  longint forward_window_enables;
  longint forward_window_start;
  longint forward_seen;
  int forward_stale;

  initial begin
    wait (started);
    note("forward probe: watching dut.pe_fwd_valid through every core reset");
  end

  always @(negedge clk) begin

    // Check the window, or count forwarded results outside it
    if (forward_window) begin
      if (forward_enables != forward_window_enables) begin
        forward_window = 0;
        note($sformatf("forward probe: window closed by a forwarding enable after %0d cycles, %0d stale pulses", cycle - forward_window_start, forward_stale));
      end else if (dut.pe_fwd_valid !== 8'h00) begin
        forward_stale++;
        fail($sformatf("forward probe: result from before the core reset at fwd_in, pe_fwd_valid %08b loaded %0d edges after the reset first acted",
                       dut.pe_fwd_valid, cycle - forward_window_start));
      end
    end else if (checking && dut.pe_fwd_valid !== 8'h00) begin
      forward_seen += $countones(dut.pe_fwd_valid);
    end

    // Open the window when the registered reset acts at the next edge
    if (checking && !forward_window && dut.core_reset_n === 1'b0) begin
      forward_window = 1;
      forward_window_enables = forward_enables;
      forward_window_start = cycle + 1;
      forward_stale = 0;
      note($sformatf("forward probe: core reset acts at the next edge, after %0d forwarded results at fwd_in", forward_seen));
      forward_seen = 0;
    end
  end
`endif

  // Pulse scan_en across falling edges of clk
  // A correct clock gate ignores a test-enable pulse that ends before the rising edge, but a gate clocked from
  // the falling edge opens on it, which zero-delay simulation shows in no other way. Pulses start only with
  // pclk high, so that no pclk flop of a scan-inserted netlist sees one, and the workload run has none,
  // because its activity gives the power figure.
  initial begin
    vpe_random pulses;
    wait (started);
    pulses = new(seed + 2000);
    if (test_name != "workload") begin
      forever begin
        @(posedge clk);
        if (pclk === 1'b1 && pulses.chance(25)) begin
          #(clk_period_ns / 4.0);
          scan_en = 1'b1;
          @(negedge clk);
          #(clk_period_ns / 4.0);
          scan_en = 1'b0;
        end
      end
    end
  end

  // Stop a run that hangs
  initial begin
    wait (started);
    #(watchdog_cycles * clk_period_ns);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
    $display("BENCH FAIL");
    $finish;
  end

  // APB master

  // Check PREADY outside accesses, 0.1 ns after the master has driven the edge.
  always @(negedge pclk) begin
    #0.1;
    if (checking && presetn && apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1)) begin
      fail($sformatf("apb_pready high outside an access phase (psel %b penable %b)", apb_psel, apb_penable));
    end
  end

  // Check PREADY low in APB reset
  // The first three pclk edges of a presetn pulse are left to the reset synchronizer.
  always @(negedge pclk) begin
    if (!presetn) apb_reset_low_cycles++;
    else apb_reset_low_cycles = 0;
    if (checking && apb_reset_low_cycles > 3 && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready %b after %0d pclk cycles of presetn low", apb_pready, apb_reset_low_cycles));
    end
  end

  // Serve queued accesses from one process, so that each caller compiles to a short wait.
  initial begin
    apb_request_t request;
    int waited;
    int gap;
    int read_data;
    int response;
    forever begin
      while (apb_requests.size() == 0) @(apb_requested);
      request = apb_requests.pop_front();
      read_data = 0;
      gap = (apb_gap_max > 0) ? random.range(0, apb_gap_max) : 0;
      repeat (gap) @(negedge pclk);
      if (!apb_immediate) @(negedge pclk);
      apb_immediate = 0;
      if (!presetn && !request.patient) begin
        response = RESPONSE_ABANDONED;
      end else begin

        // Setup phase, with random ignored address bits and random write data on a read
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = {request.address[15:2], 2'(apb_noise.next())};
        apb_pwdata = request.write ? request.data : apb_noise.next();
        @(negedge pclk);

        // Access phase until PREADY
        // A patient access stays through an APB reset, as a master that knows nothing of it would.
        apb_penable = 1'b1;
        waited = 0;
        response = RESPONSE_ABANDONED;
        forever begin
          if (!presetn && !request.patient) break;
          if (apb_pready === 1'b1) begin
            read_data = apb_prdata;
            response = (apb_pslverr === 1'b1) ? RESPONSE_ERROR : RESPONSE_OKAY;
            if ($isunknown(apb_pslverr) || (!request.write && apb_pslverr === 1'b0 && $isunknown(apb_prdata))) begin
              fail($sformatf("APB access to %04h completed with unknown bits", request.address));
            end
            break;
          end
          waited++;
          @(negedge pclk);
        end
        if (waited > apb_longest) apb_longest = waited;
        apb_accesses++;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      apb_read_data[request.ticket] = read_data;
      apb_response[request.ticket] = response;
      apb_done = request.ticket;
      ->apb_completed;
    end
  end

  task automatic apb_transfer(input bit write, input int address, input int data, output int read_data, output int response,
                             input bit patient = 0);
    apb_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.patient = patient;
    apb_issued++;
    request.ticket = apb_issued;
    apb_requests.push_back(request);
    ->apb_requested;
    while (apb_done < request.ticket) @(apb_completed);
    read_data = apb_read_data[request.ticket];
    response = apb_response[request.ticket];
    apb_read_data.delete(request.ticket);
    apb_response.delete(request.ticket);
  endtask

  task automatic reg_write(int address, int data);
    int read_data;
    int response;
    apb_transfer(1, address, data, read_data, response);
    if (response != RESPONSE_OKAY) fail($sformatf("APB write %04h = %08h: response %0d", address, data, response));
  endtask

  task automatic reg_read(int address, output int data);
    int response;
    apb_transfer(0, address, 0, data, response);
    if (response != RESPONSE_OKAY) fail($sformatf("APB read %04h: response %0d", address, response));
  endtask

  task automatic reg_expect(int address, int expected, int mask, string what);
    int data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    end
  endtask

  // Retry an access while the reset flags clear
  task automatic apb_retry(bit write, int address, int value, int bound_pclk, output int data, output int failures);
    int response;
    longint started;
    failures = 0;
    forever begin
      started = pclk_cycle;
      apb_transfer(write, address, value, data, response);
      if (response == RESPONSE_OKAY) break;
      failures++;
      if (started - reset_release_pclk > bound_pclk) begin
        fail($sformatf("APB access to %04h started %0d pclk cycles after a reset ended still fails", address, started - reset_release_pclk));
        break;
      end
    end
  endtask

  // Check that the access in the first pclk cycle after a reset was refused
  function automatic void check_refused(int failures, string what);
    if (failures == 0) fail($sformatf("%s: the access in the first pclk cycle after the reset completed without PSLVERR", what));
  endfunction

  // Context tasks

  function automatic context_config_t make_setup(int op, int src, int dst, int dst_ctx, int base, int count0, int stride0,
                                                 int count1 = 0, int stride1 = 0, int count2 = 0, int stride2 = 0);
    context_config_t setup;
    setup.op = op;
    setup.src = src;
    setup.dst = dst;
    setup.dst_ctx = dst_ctx;
    setup.base = base;
    setup.count0 = count0;
    setup.count1 = count1;
    setup.count2 = count2;
    setup.stride0 = stride0;
    setup.stride1 = stride1;
    setup.stride2 = stride2;
    return setup;
  endfunction

  // Write the changed fields
  task automatic configure(int pe, int index, context_config_t setup);
    for (int field = FIELD_MODE; field <= FIELD_STRIDE2; field++) begin
      int value;
      value = config_field(setup, field);
      if (value != model.read_field(pe, index, field)) begin
        reg_write(context_address(pe, index, field), value);
        if (!model.write_field(pe, index, field, value)) fail($sformatf("bench wrote a field of busy pe %0d context %0d", pe, index));
      end
    end
  endtask

  // Enable a context, telling the model first, because a result may leave before the access completes.
  task automatic enable_context(int pe, int index, output int outcome);
    bit quiet;
    int low;
    quiet = act_queue.size() == 0 && !act_valid && !auto_tokens && cycle - last_accept_cycle > 64;
    low = model.stream.size();
    if (!quiet) low = (low > WINDOW_SLACK) ? low - WINDOW_SLACK : 0;
    outcome = model.enable(pe, index, low, low + WINDOW_AHEAD);
    if (verbose && outcome == ENABLE_OK) note($sformatf("enable %s from token %0d", model.epochs[model.current_epoch(pe, index)].describe(), low));
    if (outcome == ENABLE_OK && model.settings[pe][index].dst == 1) forward_enables++;
    reg_write(context_address(pe, index, FIELD_CTRL), 1);
    if (outcome == ENABLE_OK) model.limit_start(model.current_epoch(pe, index), model.stream.size());
  endtask

  // Enable in the first access after a reset
  task automatic enable_after_reset(int pe, int index, bit first_cycle = 0);
    int outcome;
    int low;
    int data;
    int failures;
    low = model.stream.size();
    low = (low > WINDOW_SLACK) ? low - WINDOW_SLACK : 0;
    outcome = model.enable(pe, index, low, low + WINDOW_AHEAD);
    if (outcome != ENABLE_OK) fail($sformatf("pe %0d context %0d: model predicts status bit %0d at enable", pe, index, outcome));
    if (outcome == ENABLE_OK && model.settings[pe][index].dst == 1) forward_enables++;
    apb_retry(1, context_address(pe, index, FIELD_CTRL), 1, 20, data, failures);
    if (first_cycle) check_refused(failures, $sformatf("enable of pe %0d context %0d", pe, index));
    model.limit_start(model.current_epoch(pe, index), model.stream.size());
  endtask

  // Enable a context that must run, and check that it runs
  task automatic start_context(int pe, int index, context_config_t setup);
    int outcome;
    configure(pe, index, setup);
    enable_context(pe, index, outcome);
    if (outcome != ENABLE_OK) fail($sformatf("pe %0d context %0d: model predicts status bit %0d at enable", pe, index, outcome));
    reg_expect(context_address(pe, index, FIELD_STATUS), 1 << STATUS_RUNNING, 'hffffffff, $sformatf("pe %0d context %0d STATUS after enable", pe, index));
  endtask

  task automatic wait_idle(int pe, int index, int limit_polls);
    int status;
    for (int poll = 0; poll < limit_polls; poll++) begin
      reg_read(context_address(pe, index, FIELD_STATUS), status);
      if (status[STATUS_IDLE]) begin
        if (status[STATUS_RUNNING]) fail($sformatf("pe %0d context %0d: RUNNING and IDLE both set", pe, index));
        model.mark_idle(pe, index);
        return;
      end
    end
    fail($sformatf("pe %0d context %0d: not IDLE after %0d polls", pe, index, limit_polls));
  endtask

  task automatic stop_context(int pe, int index);
    reg_write(context_address(pe, index, FIELD_CTRL), 0);
    model.disable_context(pe, index);
    wait_idle(pe, index, 50);
  endtask

  task automatic expect_status(int pe, int index, int expected, string what);
    reg_expect(context_address(pe, index, FIELD_STATUS), expected, 'hff, $sformatf("%s: pe %0d context %0d STATUS", what, pe, index));
  endtask

  // Stream, fill and drain tasks

  task automatic send_tokens(int count, int kind);
    for (int i = 0; i < count; i++) begin
      case (kind)
        0: act_queue.push_back(random.word());
        1: act_queue.push_back(random.edge_word());
        default: act_queue.push_back(random.small_word(-20, 20));
      endcase
    end
  endtask

  function automatic word_t make_word(int kind);
    case (kind)
      0: return random.word();
      1: return random.edge_word();
      2: return random.small_word(-6, 6);
      3: return '0;
      default: return splat(kind);
    endcase
  endfunction

  task automatic fill_rows(int bank, int first_row, int count, int kind, bit racing);
    for (int r = first_row; r < first_row + count; r++) begin
      fill_word_t entry;
      entry.bank = bank;
      entry.row = r;
      entry.data = make_word(kind);
      entry.racing = racing;
      fill_queue.push_back(entry);
    end
  endtask

  task automatic fill_region(int bank, int index, int kind);
    fill_rows(bank, index * model.region_rows, model.region_rows, kind, 0);
  endtask

  // Wait for FILL_PENDING to clear
  task automatic wait_fills(int limit_polls);
    int pending;
    while (fill_queue.size() > 0 || fill_valid) @(negedge clk);
    for (int poll = 0; poll < limit_polls; poll++) begin
      reg_read(ADDRESS_FILL_PENDING, pending);
      if ((pending & 'hff) == 0) return;
    end
    fail($sformatf("FILL_PENDING still %02h after %0d polls", pending, limit_polls));
  endtask

  // Wait for every expected result
  task automatic wait_quiet(string what, int limit_cycles);
    longint start;
    int steady;
    start = cycle;
    steady = 0;
    auto_tokens = 0;
    while (steady < 64) begin
      @(negedge clk);
      if (act_queue.size() == 0 && !act_valid && model.missing() == 0) steady++;
      else steady = 0;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: not complete after %0d cycles, %0d tokens unsent, missing:%s", what, limit_cycles, act_queue.size(), model.missing_report()));
        return;
      end
    end
    note($sformatf("%s: complete, %0d results checked so far", what, drained_total));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Compare ISSUE_COUNT with the model
  task automatic check_issue_counts(string what);
    for (int p = 0; p < PES; p++) begin
      longint expected;
      int value;
      expected = model.expected_issues(p);
      if (expected < 0) continue;
      reg_read(tile_address(p, FIELD_ISSUE_COUNT), value);
      if (longint'(unsigned'(value)) != expected) fail($sformatf("%s: pe %0d ISSUE_COUNT %0d, expected %0d", what, p, value, expected));
    end
  endtask

  // Check idle drain credits
  task automatic check_drain_credits(string what);
    for (int p = 0; p < PES; p++) begin
      reg_expect(tile_address(p, FIELD_DRAIN_CREDITS), DRAIN_ENTRIES, 'hffffffff, $sformatf("%s: pe %0d DRAIN_CREDITS", what, p));
    end
  endtask

  // Measure issues per 1000 cycles
  task automatic measure_issues(int first_pe, int last_pe, int window, output int slowest, output int slowest_pe);
    int start_count[PES];
    int end_count[PES];
    longint start_cycle[PES];
    longint end_cycle[PES];
    longint start_drained[PES];
    longint window_start;
    window_start = cycle;
    $display("FIGURE window_start_ns %0d", $time);
    for (int p = first_pe; p <= last_pe; p++) begin
      reg_read(tile_address(p, FIELD_ISSUE_COUNT), start_count[p]);
      start_cycle[p] = cycle;
      start_drained[p] = drained[p];
    end
    wait_cycles(window);
    for (int p = first_pe; p <= last_pe; p++) begin
      reg_read(tile_address(p, FIELD_ISSUE_COUNT), end_count[p]);
      end_cycle[p] = cycle;
    end
    $display("FIGURE window_end_ns %0d", $time);
    slowest = 1000;
    slowest_pe = -1;
    for (int p = first_pe; p <= last_pe; p++) begin
      int issues;
      int permille;
      issues = end_count[p] - start_count[p];
      permille = int'((longint'(issues) * 1000) / (end_cycle[p] - start_cycle[p]));
      note($sformatf("pe %0d: %0d issues in %0d cycles, %0d per 1000 cycles; %0d results drained",
                     p, issues, end_cycle[p] - start_cycle[p], permille, drained[p] - start_drained[p]));
      if (permille < slowest) begin
        slowest = permille;
        slowest_pe = p;
      end
    end
  endtask

  // Release both resets
  task automatic start_up();
    int id;
    int failures;
    int info;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(negedge clk);
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reset_release_pclk = pclk_cycle;
    apb_retry(0, ADDRESS_ID, 0, 20, id, failures);
    checking = 1;
    hold_checks = 1;
    if (id != CLUSTER_ID) fail($sformatf("ID reads %08h", id));
    reg_read(tile_address(0, FIELD_TILE_INFO), info);
    if (info[3:0] < 6 || info[3:0] > 12) begin
      fail($sformatf("TILE_INFO CONTEXTS %0d outside 6 to 12", info[3:0]));
      info[3:0] = 8;
    end
    model.set_contexts(int'(info[3:0]));
    if (int'(info[15:8]) != model.region_rows) fail($sformatf("TILE_INFO region rows %0d, expected %0d", info[15:8], model.region_rows));
    note($sformatf("out of reset: %0d contexts per PE, %0d rows per region", model.contexts, model.region_rows));
    check_reset_state("after the power-up reset", FIELD_STATUS, FIELD_STATUS);
  endtask

  function automatic int tile_info(int pe);
    return model.contexts | ((pe == PES - 1) ? 'h10 : 0) | (model.region_rows << 8);
  endfunction

  // Read what a core reset leaves in the given fields of every context, and in every tile
  task automatic check_reset_state(string what, int first_field = FIELD_CTRL, int last_field = FIELD_STATUS);
    for (int p = 0; p < PES; p++) begin
      for (int c = 0; c < model.contexts; c++) begin
        for (int field = first_field; field <= last_field; field++) begin
          reg_expect(context_address(p, c, field), (field == FIELD_STATUS) ? 1 << STATUS_IDLE : 0, 'hffffffff,
                     $sformatf("%s: pe %0d context %0d field %0d", what, p, c, field));
        end
      end
      reg_expect(tile_address(p, FIELD_TILE_INFO), tile_info(p), 'hffffffff, $sformatf("%s: pe %0d TILE_INFO", what, p));
      reg_expect(tile_address(p, FIELD_ISSUE_COUNT), 0, 'hffffffff, $sformatf("%s: pe %0d ISSUE_COUNT", what, p));
      reg_expect(tile_address(p, FIELD_DRAIN_CREDITS), DRAIN_ENTRIES, 'hffffffff, $sformatf("%s: pe %0d DRAIN_CREDITS", what, p));
    end
  endtask

  // Leave 20 pclk cycles after the last reset
  // A reset inside that window can clear its flag on the echo of the last one.
  task automatic reset_spacing();
    while (pclk_cycle - reset_release_pclk < 20) @(negedge pclk);
  endtask

  // Pulse the core reset
  // With first_cycle set, rst_n rises at a falling pclk edge and the next access starts there, so that its access phase
  // is the first pclk cycle after the reset.
  task automatic core_reset_pulse(int low_cycles, bit first_cycle = 0);
    reset_spacing();
    @(negedge clk);
    hold_checks = 0;
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    if (first_cycle) @(negedge pclk);
    rst_n = 1'b1;
    reset_release_pclk = pclk_cycle;
    apb_immediate = first_cycle;
    model.core_reset();
  endtask

  // Tests

  // Write every table field of every context twice, with a random word and then its complement, and read back the defined bits.
  task automatic sweep_registers();
    int written[PES][MAX_CONTEXTS][FIELD_STRIDE2 + 1];
    note("register sweep over every context of every PE");
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < PES; p++) begin
        for (int c = 0; c < model.contexts; c++) begin
          for (int field = FIELD_MODE; field <= FIELD_STRIDE2; field++) begin
            int value;
            value = (pass == 0) ? int'(random.next()) : ~written[p][c][field];
            written[p][c][field] = value;
            reg_write(context_address(p, c, field), value);
            void'(model.write_field(p, c, field, value));
          end

          // Write STATUS and one unlisted field behind the table fields
          // The tiles are copies of one design, so rotating the field with the PE writes every unlisted field of every
          // context index across the cluster, and the read-back below finds one that lands in the table.
          if (pass == 0) reg_write(context_address(p, c, FIELD_STRIDE2 + 1 + (p + c) % (15 - FIELD_STRIDE2)), random.next());
          else reg_write(context_address(p, c, FIELD_STATUS), random.next());
        end
      end
      for (int p = 0; p < PES; p++) begin
        for (int c = 0; c < model.contexts; c++) begin
          for (int field = FIELD_MODE; field <= FIELD_STRIDE2; field++) begin
            reg_expect(context_address(p, c, field), written[p][c][field] & field_mask(field), 'hffffffff,
                       $sformatf("sweep pass %0d: pe %0d context %0d field %0d", pass, p, c, field));
          end
        end
      end
    end

    // Check the writes that must be ignored without a flag
    note("writes to read-only, unlisted and unused registers");
    for (int p = 0; p < PES; p++) begin
      int index;
      int field;
      index = random.range(0, model.contexts - 1);
      field = random.range(FIELD_STRIDE2 + 1, 15);
      reg_write(context_address(p, index, FIELD_STATUS), random.next());
      reg_write(context_address(p, index, field), random.next());
      reg_expect(context_address(p, index, field), 0, 'hffffffff, $sformatf("pe %0d context %0d unlisted field %0d", p, index, field));
      reg_expect(context_address(p, index, FIELD_STATUS), 1 << STATUS_IDLE, 'hffffffff, $sformatf("pe %0d context %0d STATUS after writes", p, index));
      if (model.contexts < TILE_INDEX) begin
        index = random.range(model.contexts, TILE_INDEX - 1);
        field = random.range(0, 15);
        reg_write(context_address(p, index, field), random.next());
        reg_expect(context_address(p, index, field), 0, 'hffffffff, $sformatf("pe %0d unused index %0d field %0d", p, index, field));
      end
      for (field = FIELD_TILE_INFO; field <= FIELD_DRAIN_CREDITS; field++) reg_write(tile_address(p, field), random.next());
      reg_expect(tile_address(p, FIELD_TILE_INFO), tile_info(p), 'hffffffff, $sformatf("pe %0d TILE_INFO after a write", p));
      reg_expect(tile_address(p, FIELD_ISSUE_COUNT), 0, 'hffffffff, $sformatf("pe %0d ISSUE_COUNT after a write", p));
      reg_expect(tile_address(p, FIELD_DRAIN_CREDITS), DRAIN_ENTRIES, 'hffffffff, $sformatf("pe %0d DRAIN_CREDITS after a write", p));
      field = random.range(FIELD_DRAIN_CREDITS + 1, 15);
      reg_expect(tile_address(p, field), 0, 'hffffffff, $sformatf("pe %0d unlisted tile field %0d", p, field));
    end
  endtask

  task automatic test_ops();
    int value;
    int response;
    int steps;
    context_config_t setup;
    sweep_registers();
    note("register map");
    reg_expect(ADDRESS_FILL_PENDING, 0, 'hffffffff, "FILL_PENDING after reset");
    reg_write(ADDRESS_RESERVED, 'h5a5a5a5a);
    reg_expect(ADDRESS_RESERVED, 0, 'hffffffff, "reserved cluster register");
    apb_transfer(0, ADDRESS_UNMAPPED, 0, value, response);
    if (response != RESPONSE_ERROR) fail("read of 0x2400 without PSLVERR");
    apb_transfer(1, 'hfffc, 1, value, response);
    if (response != RESPONSE_ERROR) fail("write of 0xfffc without PSLVERR");
    for (int p = 0; p < PES; p++) begin
      reg_read(tile_address(p, FIELD_TILE_INFO), value);
      if (value[3:0] != model.contexts || value[4] != (p == PES - 1) || value[15:8] != model.region_rows) begin
        fail($sformatf("pe %0d TILE_INFO %08h", p, value));
      end
      reg_expect(tile_address(p, FIELD_DRAIN_CREDITS), DRAIN_ENTRIES, 'hffffffff, $sformatf("pe %0d DRAIN_CREDITS", p));
    end
    reg_expect(tile_address(3, FIELD_ISSUE_COUNT), 0, 'hffffffff, "ISSUE_COUNT after reset");

    // Read back written ones
    for (int field = FIELD_MODE; field <= FIELD_STRIDE2 + 1; field++) begin
      reg_write(context_address(1, 2, field), 'hffffffff);
    end
    for (int field = FIELD_CTRL; field <= FIELD_STRIDE2 + 1; field++) begin
      int expected;
      expected = field_mask(field);
      if (field == FIELD_CTRL) expected = 0;
      if (field == FIELD_STATUS) expected = 1 << STATUS_IDLE;
      reg_expect(context_address(1, 2, field), expected, 'hffffffff, $sformatf("field %0d of pe 1 context 2", field));
    end
    for (int field = FIELD_MODE; field <= FIELD_STRIDE2; field++) begin
      reg_write(context_address(1, 2, field), 0);
      void'(model.write_field(1, 2, field, 0));
    end
    if (model.contexts < 15) begin
      reg_write(context_address(1, model.contexts, FIELD_BASE), 'h11);
      reg_expect(context_address(1, model.contexts, FIELD_BASE), 0, 'hffffffff, "context index at CONTEXTS");
    end

    // Fill INT8 limits and random words
    note("directed operations");
    for (int c = 0; c < 4; c++) begin
      fill_region(0, c, 1);
      fill_region(1, c, (c == 2) ? 3 : 1);
      fill_region(2, c, 0);
      fill_region(3, c, 1);
    end
    fill_region(5, 5, 0);
    fill_region(7, 0, 1);
    wait_fills(20);

    // Elementwise and short DOT
    start_context(0, 0, make_setup(OP_ADD, 0, 0, 0, 0, 7, 1));
    start_context(0, 1, make_setup(OP_MAX, 0, 0, 0, 3, 7, 1));
    start_context(0, 2, make_setup(OP_RELU, 0, 0, 0, 0, 15, 1));
    start_context(0, 3, make_setup(OP_DOT, 0, 0, 0, 0, 0, 0, 7, 1));
    start_context(1, 0, make_setup(OP_DOT, 0, 0, 0, 0, 1, 1, 3, 1));
    start_context(1, 1, make_setup(OP_DOT, 0, 0, 0, 4, 7, 1));
    start_context(1, 2, make_setup(OP_RELU, 0, 0, 0, 0, 0, 0));
    start_context(1, 3, make_setup(OP_ADD, 0, 0, 0, 0, 15, 1));

    // Nests of different lengths
    start_context(2, 0, make_setup(OP_ADD, 0, 0, 0, 2, 1, 1, 1, 3));
    start_context(2, 1, make_setup(OP_MAX, 0, 0, 0, 20, 2, -2, 1, -1, 1, 9));
    start_context(2, 2, make_setup(OP_ADD, 0, 0, 0, 1, 2, 1, 1, 3));
    start_context(2, 3, make_setup(OP_RELU, 0, 0, 0, 20, 4, -1, 1, -1));
    start_context(3, 0, make_setup(OP_DOT, 0, 0, 0, 0, 7, 2, 1, -13));
    start_context(3, 1, make_setup(OP_DOT, 0, 0, 0, 3, 7, 0, 2, 1, 1, 5));
    start_context(5, 5, make_setup(OP_MAX, 0, 0, 0, 0, 3, 5));
    start_context(7, 0, make_setup(OP_ADD, 0, 0, 0, 15, 2, -5));

    // Check nests stay in region
    for (int p = 0; p < PES; p++) begin
      for (int c = 0; c < model.contexts; c++) begin
        if (model.state[p][c] == STATE_RUNNING && model.region_exit(p, c, 4096) >= 0) fail($sformatf("bench nest of pe %0d context %0d leaves its region", p, c));
      end
    end

    // Limits first, then mixed tokens
    act_queue.push_back(splat(-128));
    act_queue.push_back(splat(127));
    act_queue.push_back(splat(0));
    act_queue.push_back(splat(-1));
    act_queue.push_back(splat(1));
    send_tokens(59, 1);
    send_tokens(32, 0);
    wait_quiet("directed operations", 20000);
    check_issue_counts("directed operations");

    // Disable all and check IDLE
    for (int p = 0; p < PES; p++) begin
      for (int c = 0; c < model.contexts; c++) begin
        if (model.state[p][c] == STATE_RUNNING) begin
          stop_context(p, c);
          expect_status(p, c, 1 << STATUS_IDLE, "after disable");
        end
      end
    end
    reg_expect(context_address(2, 1, FIELD_CTRL), 0, 'hffffffff, "CTRL after disable");
    wait_quiet("after disable", 2000);
    check_drain_credits("directed operations");
  endtask

  task automatic test_sat32();
    int long_context[PES];
    int long_lanes[PES];
    print_results = 1;
    note("DOT saturation at both INT32 limits, and an 8,264-step reduction in every context index");
    fill_rows(0, 0, 1, -128, 0);
    fill_rows(1, model.region_rows, 1, 127, 0);
    fill_rows(2, 0, 1, 127, 0);
    fill_rows(3, 0, 1, -128, 0);

    // Give the other contexts one long reduction each, away from the limits
    // Each PE keeps one context, so the stream still moves at one token per cycle. Small operands keep every partial sum
    // exact, so a reduction count that ends early or late gives another sum or no result.
    long_context = '{0, 1, 0, 0, 5, 4, 3, 2};
    long_lanes = '{0, 0, 0, 0, -3, 5, -7, 6};
    for (int p = 4; p < PES; p++) fill_rows(p, long_context[p] * model.region_rows, 1, long_lanes[p], 0);
    wait_fills(20);

    // Reach both INT32 limits
    start_context(0, 0, make_setup(OP_DOT, 0, 0, 0, 0, 8191, 0));
    start_context(1, 1, make_setup(OP_DOT, 0, 0, 0, 0, 8256, 0));

    // Step back from each limit
    start_context(2, 0, make_setup(OP_DOT, 0, 0, 0, 0, 8263, 0));
    start_context(3, 0, make_setup(OP_DOT, 0, 0, 0, 0, 8263, 0));

    // Count 8,264 steps in the rest
    for (int p = 4; p < PES; p++) start_context(p, long_context[p], make_setup(OP_DOT, 0, 0, 0, 0, 8263, 0));
    for (int i = 0; i < 8257; i++) act_queue.push_back(splat(-128));
    for (int i = 0; i < 7; i++) act_queue.push_back(splat(127));
    wait_quiet("saturation", 200000);
    for (int p = 0; p < PES; p++) begin
      if (model.results_checked[p] != 1) fail($sformatf("saturation: pe %0d context %0d gave %0d results, expected 1", p, long_context[p], model.results_checked[p]));
    end

    // Compare the literal limits too
    if (last_result[0] != 128'h7fffffff) fail($sformatf("8,192 steps give %032h, not 0x7FFFFFFF", last_result[0]));
    if (last_result[1] != 128'h80000000) fail($sformatf("8,257 steps give %032h, not 0x80000000", last_result[1]));
    check_issue_counts("saturation");
  endtask

  task automatic test_workload();
    int slowest;
    int slowest_pe;
    note("sustained workload: four DOT contexts per PE, 16-step reductions");
    for (int p = 0; p < PES; p++) begin
      for (int c = 0; c < 4; c++) fill_rows(p, c * model.region_rows, 16, 0, 0);
    end
    wait_fills(20);
    for (int p = 0; p < PES; p++) begin
      for (int c = 0; c < 4; c++) start_context(p, c, make_setup(OP_DOT, 0, 0, 0, 0, 15, 1));
    end
    send_tokens(2200, 0);

    // Measure after warm-up
    wait_cycles(600);
    measure_issues(0, PES - 1, 5000, slowest, slowest_pe);
    if (act_queue.size() == 0) fail("workload: the stream ran dry inside the window");
    $display("FIGURE issue_permille %0d", slowest);
    if (slowest < 900) fail($sformatf("workload: pe %0d issues %0d per 1000 cycles, below 900", slowest_pe, slowest));

    // Force fills into idle rows of every bank while its PE reads at full rate
    note($sformatf("forced fills to every bank, %0d tokens unsent", act_queue.size()));
    for (int r = 0; r < 8; r++) begin
      for (int p = 0; p < PES; p++) fill_rows(p, 4 * model.region_rows + r, 1, 0, 0);
    end
    wait_fills(40);
    if (act_queue.size() == 0) fail("workload: the stream ran dry before the forced fills were written");
    wait_quiet("workload", 20000);
    check_issue_counts("workload");
  endtask

  // Rotate the contexts of each PE, so that a credit returned to the wrong sender starves one.
  function automatic int forward_context(int pe, int k);
    return (pe + k) % model.contexts;
  endfunction

  task automatic test_forward();
    int slowest;
    int slowest_pe;
    note("sustained forwarding: PE 0 to PE 6 elementwise, PE 7 DOT");
    for (int p = 0; p < PES; p++) begin
      for (int k = 0; k < 4; k++) fill_rows(p, forward_context(p, k) * model.region_rows, 4, (p + k) % 3 == 1 ? 0 : 2, 0);
    end
    wait_fills(20);

    // Enable receivers first
    for (int k = 0; k < 4; k++) start_context(7, forward_context(7, k), make_setup(OP_DOT, 1, 0, 0, 0, 15, 0));
    for (int p = PES - 2; p >= 0; p--) begin
      for (int k = 0; k < 4; k++) begin
        start_context(p, forward_context(p, k), make_setup(1 + (p + k) % 3, (p == 0) ? 0 : 1, 1, forward_context(p + 1, k), 0, 3, 1));
      end
    end
    send_tokens(1600, 2);
    wait_cycles(600);
    measure_issues(1, PES - 1, 4000, slowest, slowest_pe);
    if (act_queue.size() == 0) fail("forward: the stream ran dry inside the window");
    $display("FIGURE forward_permille %0d", slowest);
    if (slowest < 900) fail($sformatf("forward: pe %0d issues %0d per 1000 cycles, below 900", slowest_pe, slowest));
    wait_quiet("forward", 20000);
    check_issue_counts("forward");
  endtask

  // Draw a nest inside the region
  function automatic context_config_t random_setup(int op, int src, int dst, int dst_ctx);
    context_config_t setup;
    for (int attempt = 0; attempt < 100; attempt++) begin
      setup = make_setup(op, src, dst, dst_ctx, random.range(0, model.region_rows - 1), random.range(0, 7), random.range(-3, 3),
                         random.range(0, 3), random.range(-8, 8), random.range(0, 1), random.range(-8, 8));
      if (op == OP_DOT && random.chance(50)) setup.count0 = random.range(7, 15);
      if (!nest_leaves(setup)) return setup;
    end
    return make_setup(op, src, dst, dst_ctx, 0, 0, 0);
  endfunction

  function automatic bit nest_leaves(context_config_t setup);
    int period;
    period = (setup.count0 + 1) * (setup.count1 + 1) * (setup.count2 + 1);
    for (int i = 0; i < period; i++) begin
      if (nest_offset(setup, i) >= model.region_rows) return 1;
    end
    return 0;
  endfunction

  // Start random contexts and forward pairs
  task automatic random_traffic(int tokens, int keep_percent);
    for (int p = 0; p < PES; p++) begin
      int count;
      count = random.range(1, 3);
      for (int c = 0; c < count; c++) begin
        context_config_t setup;
        setup = random_setup(random.range(0, 3), 0, 0, 0);
        if (random.chance(keep_percent)) begin
          for (int field = FIELD_MODE; field <= FIELD_STRIDE2; field++) begin
            setup = set_config_field(setup, field, model.read_field(p, c, field));
          end
        end
        start_context(p, c, setup);
      end
    end
    start_context(3, 4, random_setup(OP_MAX, 1, 0, 0));
    start_context(2, 4, random_setup(OP_ADD, 0, 1, 4));
    start_context(6, 4, random_setup(OP_DOT, 1, 0, 0));
    start_context(5, 4, random_setup(OP_RELU, 0, 1, 4));
    send_tokens(tokens, random.range(0, 2));
  endtask

  task automatic stop_all();
    for (int p = PES - 1; p >= 0; p--) begin
      for (int c = 0; c < model.contexts; c++) begin
        if (model.state[p][c] != STATE_IDLE) begin
          reg_write(context_address(p, c, FIELD_CTRL), 0);
          model.disable_context(p, c);
        end
      end
    end
    for (int p = 0; p < PES; p++) begin
      for (int c = 0; c < model.contexts; c++) begin
        if (model.state[p][c] != STATE_IDLE) wait_idle(p, c, 50);
      end
    end
  endtask

  task automatic test_stalls();
    bit polling;
    note($sformatf("random stalls on every port, seed %0d", seed));
    act_gap_percent = 35;
    fill_gap_percent = 40;
    drain_mode = 1;
    drain_ready_percent = 55;
    apb_gap_max = 4;
    for (int p = 0; p < PES; p++) begin
      for (int c = 0; c < 5; c++) begin
        if (c != 3) fill_region(p, c, random.range(0, 2));
      end
    end
    wait_fills(40);

    // Poll and fill during traffic
    for (int round = 0; round < 2; round++) begin
      note($sformatf("round %0d", round));
      random_traffic(round == 0 ? 250 : 150, round == 0 ? 0 : 50);
      fill_region(random.range(0, 7), 5, 0);
      polling = 1;
      fork
        begin
          int value;
          while (polling) begin
            reg_read(context_address(random.range(0, 7), random.range(0, 5), FIELD_STATUS), value);
            reg_read(ADDRESS_FILL_PENDING, value);
          end
        end
        begin
          wait_quiet($sformatf("round %0d", round), 60000);
          polling = 0;
        end
      join
      check_issue_counts($sformatf("round %0d", round));
      stop_all();
      check_drain_credits($sformatf("round %0d", round));
    end
    note($sformatf("longest activation stall %0d cycles, longest APB wait %0d pclk cycles", act_stall_longest, apb_longest));
  endtask

  task automatic test_fill();
    int pending;
    int seen_pending;
    int region;
    int reader_row;
    region = model.region_rows;
    note("fills forced against continuous reads of four contexts");
    for (int p = 2; p <= 6; p++) begin
      for (int c = 0; c < 4; c++) fill_region(p, c, 0);
    end
    fill_rows(5, 4 * region, 1, 0, 0);
    wait_fills(20);
    for (int c = 0; c < 4; c++) start_context(3, c, make_setup(OP_DOT, 0, 0, 0, 0, 7, 1, 1, 1));
    send_tokens(1200, 0);
    wait_cycles(200);

    // Fill idle rows of busy bank 3
    for (int r = 4 * region; r < 256; r++) begin
      fill_rows(3, r, 1, 0, 0);
      if (r % 4 == 0) fill_rows(2, r, 1, 0, 0);
    end
    wait_fills(40);
    if (act_queue.size() == 0) fail("forced fills: the stream ran dry before the fills were written");
    wait_quiet("forced fills", 20000);

    // Read the forced words back
    for (int c = 4; c < 8 && c < model.contexts; c++) start_context(3, c, make_setup(OP_ADD, 0, 0, 0, 0, region - 1, 1));
    send_tokens(2 * region, 0);
    wait_quiet("forced fill read-back", 20000);
    stop_all();

    note("refill one region under three reading contexts, polling FILL_PENDING");
    for (int c = 0; c < 3; c++) start_context(4, c, make_setup(OP_DOT, 0, 0, 0, 0, 7, 1, 1, 1));
    auto_tokens = 1;
    wait_cycles(100);
    fill_region(4, 3, 0);
    wait_fills(40);
    start_context(4, 3, make_setup(OP_ADD, 0, 0, 0, 0, region - 1, 1));
    wait_cycles(400);

    // Enable at once without polling
    note("refill and enable at once without polling");
    stop_context(4, 3);
    fill_rows(4, 3 * region, region, 0, 1);
    while (fill_queue.size() > 0 || fill_valid) @(negedge clk);
    start_context(4, 3, make_setup(OP_ADD, 0, 0, 0, 0, region - 1, 1));
    wait_fills(40);
    wait_cycles(300);
    model.settle(4);
    wait_cycles(400);
    wait_quiet("refill", 30000);
    stop_all();

    note("fill word behind a busy bank while another bank is refilled");
    reader_row = 4 * region;
    for (int c = 0; c < 4; c++) start_context(5, c, make_setup(OP_DOT, 0, 0, 0, 0, 7, 1, 1, 1));
    start_context(5, 4, make_setup(OP_ADD, 0, 0, 0, 0, 0, 0));
    auto_tokens = 1;
    wait_cycles(100);

    // Five reading contexts keep bank 5 busy, so each of its words waits for a forced cycle.
    fill_rows(5, reader_row, 1, 0, 1);
    fill_rows(5, 5 * region, 16, 0, 0);
    fill_rows(6, 4 * region, 2 * region, 0, 0);
    seen_pending = 0;
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(ADDRESS_FILL_PENDING, pending);
      seen_pending |= pending;
      if ((pending & 'hff) == 0 && fill_queue.size() == 0 && !fill_valid) break;
    end
    if ((pending & 'hff) != 0) fail($sformatf("FILL_PENDING still %02h", pending));
    note($sformatf("FILL_PENDING bits seen set while polling: %02h", seen_pending));
    if ((seen_pending & 'h60) != 'h60) fail($sformatf("FILL_PENDING never showed banks 5 and 6 pending (seen %02h)", seen_pending));

    // Expect new words after a margin
    wait_cycles(300);
    model.settle(5);
    wait_cycles(400);
    wait_quiet("busy bank", 30000);
    stop_all();
  endtask

  task automatic test_reconfig();
    int outcome;
    int base_count;
    int count;
    int status;
    int sender;
    note("disable, reconfigure and re-enable one DOT context mid-reduction while three others run");
    for (int c = 0; c < 4; c++) fill_region(2, c, 0);
    for (int p = 3; p <= 6; p++) fill_region(p, 0, 2);
    fill_region(4, 1, 2);
    fill_region(1, 2, 2);
    wait_fills(20);
    for (int c = 0; c < 4; c++) start_context(2, c, make_setup(OP_DOT, 0, 0, 0, 0, 15, 1));
    start_context(4, 0, make_setup(OP_ADD, 1, 0, 0, 0, 7, 1));
    start_context(4, 1, make_setup(OP_MAX, 1, 0, 0, 0, 7, 1));
    reg_read(tile_address(3, FIELD_ISSUE_COUNT), base_count);
    start_context(3, 0, make_setup(OP_ADD, 0, 1, 0, 0, 3, 1));
    auto_tokens = 1;
    wait_cycles(300);
    reg_write(context_address(2, 1, FIELD_CTRL), 0);
    model.disable_context(2, 1);
    wait_idle(2, 1, 50);
    start_context(2, 1, make_setup(OP_DOT, 0, 0, 0, 8, 15, 1));

    // Move a forward destination
    note("move a forward destination in mid-traffic");
    sender = model.current_epoch(3, 0);
    stop_context(3, 0);
    reg_read(tile_address(3, FIELD_ISSUE_COUNT), count);
    model.set_issues(sender, count - base_count);
    base_count = count;
    note($sformatf("first destination takes %0d forwarded results", model.exact_results(model.epochs[sender])));
    start_context(3, 0, make_setup(OP_ADD, 0, 1, 1, 0, 3, 1));
    wait_cycles(500);
    sender = model.current_epoch(3, 0);
    stop_context(3, 0);
    reg_read(tile_address(3, FIELD_ISSUE_COUNT), count);
    model.set_issues(sender, count - base_count);
    wait_quiet("moved destination", 30000);
    stop_all();

    note("re-enable a forwarding context while drain_ready is held low");
    reg_read(tile_address(5, FIELD_ISSUE_COUNT), base_count);
    start_context(6, 0, make_setup(OP_ADD, 1, 0, 0, 0, 7, 1));
    start_context(5, 0, make_setup(OP_ADD, 0, 1, 0, 0, 3, 1));
    send_tokens(300, 0);
    wait_cycles(100);
    drain_mode = 2;
    wait_cycles(300);
    sender = model.current_epoch(5, 0);
    reg_write(context_address(5, 0, FIELD_CTRL), 0);
    model.disable_context(5, 0);
    reg_read(context_address(5, 0, FIELD_STATUS), status);
    if (status[STATUS_IDLE]) fail("forwarding context IDLE while its tokens wait in the destination queue");
    enable_context(5, 0, outcome);
    if (outcome != STATUS_IGNORED) fail("model accepted an enable of a disabling context");
    expect_status(5, 0, 1 << STATUS_IGNORED, "enable while disabling");
    reg_expect(context_address(5, 0, FIELD_CTRL), 0, 'hffffffff, "CTRL after an ignored enable");
    drain_mode = 0;
    wait_idle(5, 0, 50);
    reg_read(tile_address(5, FIELD_ISSUE_COUNT), count);
    model.set_issues(sender, count - base_count);
    base_count = count;
    start_context(5, 0, make_setup(OP_ADD, 0, 1, 0, 0, 3, 1));
    expect_status(5, 0, 1 << STATUS_RUNNING, "enable after the disable completed");
    send_tokens(300, 0);
    wait_quiet("re-enabled sender", 30000);
    sender = model.current_epoch(5, 0);
    stop_context(5, 0);
    reg_read(tile_address(5, FIELD_ISSUE_COUNT), count);
    model.set_issues(sender, count - base_count);
    wait_quiet("re-enabled sender stopped", 5000);
    stop_all();

    note("forwarded tokens reach a disabled context");
    reg_read(tile_address(1, FIELD_ISSUE_COUNT), base_count);
    start_context(1, 2, make_setup(OP_ADD, 0, 1, 5, 0, 0, 0));
    send_tokens(200, 0);
    wait_quiet("dropped forward", 20000);
    wait_cycles(100);
    reg_read(tile_address(1, FIELD_ISSUE_COUNT), count);
    if (count - base_count != 200) fail($sformatf("sender to a disabled context issued %0d of 200", count - base_count));
    stop_context(1, 2);
    expect_status(2, 5, 1 << STATUS_IDLE, "disabled destination");
  endtask

  // Pick a first offset past the region
  // Take offsets just above the region size and offsets with high bits set, so that a region check that loses one offset
  // bit lets one of them in.
  function automatic int outside_base(int pe, int index);
    int offsets[8];
    int region;
    region = model.region_rows;
    offsets = '{region, region + 1, region + 2, region + 3, region + 6, 2 * region, 128, 255};
    return offsets[(pe + index) % 8];
  endfunction

  // Start every context of one PE at a row past its region
  task automatic region_sweep(int pe);
    int outcome;
    for (int c = 0; c < model.contexts; c++) begin
      configure(pe, c, make_setup(OP_ADD, 0, 0, 0, outside_base(pe, c), 0, 0));
      enable_context(pe, c, outcome);
    end
    for (int c = 0; c < model.contexts; c++) begin
      wait_idle(pe, c, 50);
      expect_status(pe, c, (1 << STATUS_IDLE) | (1 << STATUS_ERR_REGION), $sformatf("BASE %0d past the region", outside_base(pe, c)));
    end
  endtask

  // Enable every context of every PE once while the stream is quiet
  task automatic sweep_enables();
    int outcome;
    note("enable sweep: shared destinations and forwarding in PEs 0 to 6");
    for (int p = 0; p < PES - 1; p++) begin

      // Hold destination 0 with context 0
      start_context(p, 0, make_setup(OP_ADD, 0, 1, 0, 0, 0, 0));
      for (int c = 1; c < model.contexts; c++) begin
        configure(p, c, make_setup(OP_ADD, 0, 1, 0, 0, 0, 0));
        expect_status(p, c, 1 << STATUS_IDLE, "idle context that names a held destination");
        enable_context(p, c, outcome);
        if (outcome != STATUS_ERR_DEST_SHARED) fail("model misses ERR_DEST_SHARED");
        expect_status(p, c, (1 << STATUS_IDLE) | (1 << STATUS_ERR_DEST_SHARED), "enable on a held destination");
      end

      // Keep the error bits after the holder stops
      stop_context(p, 0);
      expect_status(p, 0, 1 << STATUS_IDLE, "holder of the destination after its disable");
      for (int c = 1; c < model.contexts; c++) begin
        expect_status(p, c, (1 << STATUS_IDLE) | (1 << STATUS_ERR_DEST_SHARED), "shared destination after the holder stopped");
      end

      // Forward from every context to its own destination
      for (int c = 0; c < model.contexts; c++) start_context(p, c, make_setup(OP_ADD, 0, 1, c, 0, 0, 0));

      // Ignore unlisted and STATUS writes to a running context without a flag
      for (int c = 0; c < model.contexts; c++) begin
        reg_write(context_address(p, c, FIELD_STRIDE2 + 1 + (p + c + 3) % (15 - FIELD_STRIDE2)), random.next());
        reg_write(context_address(p, c, FIELD_STATUS), random.next());
        expect_status(p, c, 1 << STATUS_RUNNING, "unlisted and STATUS writes while forwarding");
      end

      // Flag a field write to a running context
      for (int c = 0; c < model.contexts; c++) begin
        reg_write(context_address(p, c, FIELD_BASE), 1);
        if (model.write_field(p, c, FIELD_BASE, 1)) fail("model accepted a write to a running context");
        expect_status(p, c, (1 << STATUS_RUNNING) | (1 << STATUS_IGNORED), "field write while forwarding");
      end
      for (int c = 0; c < model.contexts; c++) begin
        reg_write(context_address(p, c, FIELD_CTRL), 0);
        model.disable_context(p, c);
      end
      for (int c = 0; c < model.contexts; c++) begin
        wait_idle(p, c, 50);
        expect_status(p, c, (1 << STATUS_IDLE) | (1 << STATUS_IGNORED), "IGNORED kept after the disable");
      end

      // Refuse a destination at or above CONTEXTS
      for (int c = 0; c < model.contexts; c++) begin
        configure(p, c, make_setup(OP_ADD, 0, 1, model.contexts + (p + c) % (16 - model.contexts), 0, 0, 0));
        enable_context(p, c, outcome);
        if (outcome != STATUS_ERR_DEST_RANGE) fail("model misses ERR_DEST_RANGE");
        expect_status(p, c, (1 << STATUS_IDLE) | (1 << STATUS_ERR_DEST_RANGE), "destination at or above CONTEXTS");
      end
      region_sweep(p);
    end

    note("enable sweep: ERR_DEST_LAST and IGNORED in PE 7");
    for (int c = 0; c < model.contexts; c++) begin
      configure(PES - 1, c, make_setup(OP_ADD, 0, 1, c, 0, 0, 0));
      enable_context(PES - 1, c, outcome);
      if (outcome != STATUS_ERR_DEST_LAST) fail("model misses ERR_DEST_LAST");
      expect_status(PES - 1, c, (1 << STATUS_IDLE) | (1 << STATUS_ERR_DEST_LAST), "forward from PE 7");
      start_context(PES - 1, c, make_setup(OP_ADD, 0, 0, c, 0, 0, 0));
      reg_write(context_address(PES - 1, c, FIELD_CTRL), 1);
      expect_status(PES - 1, c, (1 << STATUS_RUNNING) | (1 << STATUS_IGNORED), "enable while running");
      stop_context(PES - 1, c);
      expect_status(PES - 1, c, (1 << STATUS_IDLE) | (1 << STATUS_IGNORED), "IGNORED kept after the disable");
    end
    region_sweep(PES - 1);
  endtask

  task automatic test_errors();
    int outcome;
    int region;
    int count;
    int sender;
    region = model.region_rows;
    sweep_enables();
    note("configuration errors");
    fill_region(0, 0, 0);
    fill_region(6, 0, 0);
    fill_region(1, 1, 0);
    fill_region(1, 2, 0);
    fill_region(5, 0, 0);
    for (int c = 0; c < 3; c++) fill_region(3, c, 2);
    fill_region(4, 2, 2);
    fill_region(4, 3, 2);
    wait_fills(20);
    start_context(0, 0, make_setup(OP_ADD, 0, 0, 0, 0, 7, 1));
    start_context(6, 0, make_setup(OP_DOT, 0, 0, 0, 0, 7, 1));
    auto_tokens = 1;

    // Leave the region
    note("ERR_REGION");
    configure(1, 0, make_setup(OP_ADD, 0, 0, 0, region, 0, 0));
    enable_context(1, 0, outcome);
    configure(1, 1, make_setup(OP_ADD, 0, 0, 0, region - 4, 9, 1));
    enable_context(1, 1, outcome);
    configure(1, 2, make_setup(OP_MAX, 0, 0, 0, 2, 5, -1));
    enable_context(1, 2, outcome);
    for (int c = 0; c < 3; c++) begin
      wait_idle(1, c, 50);
      expect_status(1, c, (1 << STATUS_IDLE) | (1 << STATUS_ERR_REGION), "region error");
    end

    // Destination errors at enable
    note("ERR_DEST_RANGE and ERR_DEST_LAST");
    configure(2, 0, make_setup(OP_ADD, 0, 1, model.contexts, 0, 0, 0));
    enable_context(2, 0, outcome);
    if (outcome != STATUS_ERR_DEST_RANGE) fail("model misses ERR_DEST_RANGE");
    expect_status(2, 0, (1 << STATUS_IDLE) | (1 << STATUS_ERR_DEST_RANGE), "destination at CONTEXTS");
    reg_expect(context_address(2, 0, FIELD_CTRL), 0, 'hffffffff, "CTRL after ERR_DEST_RANGE");
    configure(2, 0, make_setup(OP_ADD, 0, 1, 15, 0, 0, 0));
    enable_context(2, 0, outcome);
    expect_status(2, 0, (1 << STATUS_IDLE) | (1 << STATUS_ERR_DEST_RANGE), "destination 15");
    configure(7, 1, make_setup(OP_ADD, 0, 1, 0, 0, 0, 0));
    enable_context(7, 1, outcome);
    if (outcome != STATUS_ERR_DEST_LAST) fail("model misses ERR_DEST_LAST");
    expect_status(7, 1, (1 << STATUS_IDLE) | (1 << STATUS_ERR_DEST_LAST), "forward from PE 7");
    reg_expect(context_address(7, 1, FIELD_CTRL), 0, 'hffffffff, "CTRL after ERR_DEST_LAST");

    note("ERR_DEST_SHARED");
    start_context(4, 2, make_setup(OP_ADD, 1, 0, 0, 0, 7, 1));
    reg_read(tile_address(3, FIELD_ISSUE_COUNT), count);
    if (count != 0) fail($sformatf("pe 3 ISSUE_COUNT %0d before any issue", count));
    start_context(3, 0, make_setup(OP_ADD, 0, 1, 2, 0, 0, 0));
    configure(3, 1, make_setup(OP_MAX, 0, 1, 2, 1, 0, 0));
    enable_context(3, 1, outcome);
    if (outcome != STATUS_ERR_DEST_SHARED) fail("model misses ERR_DEST_SHARED");
    expect_status(3, 1, (1 << STATUS_IDLE) | (1 << STATUS_ERR_DEST_SHARED), "shared destination");
    reg_expect(context_address(3, 1, FIELD_CTRL), 0, 'hffffffff, "CTRL after ERR_DEST_SHARED");
    wait_cycles(200);
    sender = model.current_epoch(3, 0);
    stop_context(3, 0);
    reg_read(tile_address(3, FIELD_ISSUE_COUNT), count);
    model.set_issues(sender, count);
    start_context(3, 1, make_setup(OP_MAX, 0, 1, 2, 1, 0, 0));
    expect_status(3, 1, 1 << STATUS_RUNNING, "enable after the shared destination is free");

    // Stray forwarded token
    note("ERR_STRAY");
    start_context(4, 3, make_setup(OP_ADD, 0, 0, 0, 0, 3, 1));
    start_context(3, 2, make_setup(OP_RELU, 0, 1, 3, 0, 0, 0));
    wait_idle(4, 3, 50);
    expect_status(4, 3, (1 << STATUS_IDLE) | (1 << STATUS_ERR_STRAY), "stray forwarded token");
    wait_cycles(300);
    stop_context(3, 2);

    // Write a running context
    note("IGNORED");
    start_context(5, 0, make_setup(OP_ADD, 0, 0, 0, 0, 3, 1));
    reg_write(context_address(5, 0, FIELD_BASE), 5);
    if (model.write_field(5, 0, FIELD_BASE, 5)) fail("model accepted a write to a running context");
    expect_status(5, 0, (1 << STATUS_RUNNING) | (1 << STATUS_IGNORED), "field write while running");
    reg_expect(context_address(5, 0, FIELD_BASE), 0, 'hffffffff, "BASE after an ignored write");
    reg_write(context_address(5, 0, FIELD_CTRL), 1);
    expect_status(5, 0, (1 << STATUS_RUNNING) | (1 << STATUS_IGNORED), "enable while running");
    wait_cycles(300);
    stop_context(5, 0);
    start_context(5, 0, make_setup(OP_ADD, 0, 0, 0, 1, 3, 1));
    expect_status(5, 0, 1 << STATUS_RUNNING, "IGNORED cleared by the next enable");

    // Check the rest undisturbed
    expect_status(0, 0, 1 << STATUS_RUNNING, "undisturbed context");
    expect_status(6, 0, 1 << STATUS_RUNNING, "undisturbed context");
    expect_status(4, 2, 1 << STATUS_RUNNING, "undisturbed receiver");
    wait_quiet("errors", 60000);
    stop_all();
  endtask

  task automatic test_drain_all();
    note("PE 7 runs every context to the drain under back-pressure");
    for (int c = 0; c < model.contexts; c++) fill_region(7, c, (c % 2 == 0) ? 0 : 1);
    wait_fills(20);
    for (int c = 0; c < model.contexts; c++) begin
      start_context(7, c, make_setup(c % 4, 0, 0, 0, 0, (c % 4 == 0) ? 3 + 4 * (c % 8 / 4) : 7, 1));
    end
    send_tokens(400, 0);
    drain_mode = 1;
    drain_ready_percent = 40;
    wait_cycles(500);
    drain_mode = 2;
    wait_cycles(400);
    reg_expect(tile_address(7, FIELD_DRAIN_CREDITS), 0, 'hffffffff, "pe 7 DRAIN_CREDITS with drain_ready held low");
    if (act_ready !== 1'b0 || act_valid !== 1'b1) fail("act_ready still high with drain_ready held low and every context of PE 7 full");
    drain_mode = 1;
    wait_quiet("drain all", 60000);
    note($sformatf("longest activation stall %0d cycles", act_stall_longest));
    check_issue_counts("drain all");
    check_drain_credits("drain all");
    stop_all();

    // Fill the first 16 rows of every region
    for (int p = 0; p < PES; p++) begin
      for (int c = 0; c < model.contexts; c++) fill_rows(p, c * model.region_rows, 16, 2, 0);
    end
    wait_fills(20);
    forward_pairs(0, 0, 2, 1);
    forward_pairs(1, 1, 2, 0);
  endtask

  // Pick one of six loop nests that stay inside the first 16 rows of a region, with negative strides in each
  function automatic context_config_t pair_nest(int kind, int op, int src, int dst, int dst_ctx);
    case (kind % 6)
      0: return make_setup(op, src, dst, dst_ctx, 0, 3, 1, 1, -2);
      1: return make_setup(op, src, dst, dst_ctx, 7, 3, -1);
      2: return make_setup(op, src, dst, dst_ctx, 2, 1, 4, 1, -5);
      3: return make_setup(op, src, dst, dst_ctx, 12, 2, -4, 1, 9, 1, 6);
      4: return make_setup(op, src, dst, dst_ctx, 15, 1, -8, 2, 7);
      default: return make_setup(op, src, dst, dst_ctx, 3, 0, 0, 3, 2, 1, -7);
    endcase
  endfunction

  // Pair every context of each sender PE with a context of the next PE, which drains, under back-pressure
  // Senders disable first below context split, and receivers first from it on, under the stall or, with flowing set, in
  // mid-flow.
  task automatic forward_pairs(int first_sender, int shift, int split, bit flowing);
    int taken;
    note($sformatf("every context of PEs %0d to %0d: stream-fed senders forward to the next PE, which drains", first_sender, PES - 1));

    // Enable receivers first
    for (int p = first_sender + 1; p < PES; p += 2) begin
      for (int c = 0; c < model.contexts; c++) begin
        int op;

        // Keep every receiver elementwise in PEs 1, 2, 5 and 6, so that their order can be checked
        op = (p % 4 == 1 || p % 4 == 2) ? 1 + c % 3 : (p / 2 + c) % 4;
        start_context(p, c, pair_nest(p + c, op, 1, 0, 0));
      end
    end
    for (int p = first_sender; p < PES - 1; p += 2) begin
      for (int c = 0; c < model.contexts; c++) begin
        start_context(p, c, pair_nest(p + c, 1 + (p / 2 + c) % 3, 0, 1, (c + shift) % model.contexts));
      end
    end

    // Stall every receiver with drain_ready low
    send_tokens(120, 2);
    drain_mode = 1;
    drain_ready_percent = 50;
    wait_cycles(200);
    drain_mode = 2;
    wait_cycles(400);
    note($sformatf("stalled with %0d tokens unsent", act_queue.size()));
    for (int p = first_sender + 1; p < PES; p += 2) begin
      reg_expect(tile_address(p, FIELD_DRAIN_CREDITS), 0, 'hffffffff, $sformatf("pe %0d DRAIN_CREDITS with drain_ready held low", p));
    end
    if (act_ready !== 1'b0 || act_valid !== 1'b1) fail("act_ready still high with every receiver stalled");

    // Check the issue order of the elementwise receivers while drain credits trickle back
    // Their senders refill them far faster, so each is ready whenever its PE holds a credit. The first six results were
    // issued before the stall.
    for (int p = first_sender + 1; p < PES; p += 2) begin
      order_check[p] = (p % 4 == 1 || p % 4 == 2);
      order_skip[p] = DRAIN_ENTRIES;
    end
    drain_ready_percent = 20;
    drain_mode = 1;
    wait_cycles(1500);
    if (act_queue.size() == 0) fail("forward pairs: the stream ran dry while the issue order was checked");
    for (int p = 0; p < PES; p++) order_check[p] = 0;
    note($sformatf("issue order checked on %0d results", order_checked));
    drain_mode = 1;
    drain_ready_percent = 80;
    wait_quiet("forward pairs", 60000);
    check_issue_counts("forward pairs");

    // Disable the senders of the first contexts under a stall
    if (flowing) note($sformatf("disable the senders of %0d contexts under a stall, and the receivers of the rest in mid-flow", split));
    else note($sformatf("disable the senders of %0d contexts and the receivers of the rest under a stall", split));
    send_tokens(80, 2);
    wait_cycles(100);
    drain_mode = 2;
    wait_cycles(400);
    if (act_ready !== 1'b0 || act_valid !== 1'b1) fail("act_ready still high with every receiver stalled again");
    for (int p = first_sender; p < PES - 1; p += 2) begin
      for (int c = 0; c < split; c++) begin
        reg_write(context_address(p, c, FIELD_CTRL), 0);
        model.disable_context(p, c);
        expect_status(p, c, 0, "sender disabling while its receiver holds its tokens");
      end
    end

    // Release the stall first for receivers that disable in mid-flow
    // Their queued tokens are then flushed while more of their senders' tokens arrive and are dropped.
    if (flowing) begin
      drain_mode = 1;
      send_tokens(40, 2);
      wait_cycles(100);
    end
    taken = model.stream.size();
    for (int p = first_sender + 1; p < PES; p += 2) begin
      for (int c = split; c < model.contexts; c++) begin
        reg_write(context_address(p, (c + shift) % model.contexts, FIELD_CTRL), 0);
        model.disable_context(p, (c + shift) % model.contexts);
      end
    end
    for (int p = first_sender + 1; p < PES; p += 2) begin
      for (int c = split; c < model.contexts; c++) wait_idle(p, (c + shift) % model.contexts, 50);
    end

    // Expect the flushed tokens of stalled receivers to free the stream with drain_ready still low
    if (!flowing) begin
      wait_cycles(300);
      if (model.stream.size() == taken) begin
        fail($sformatf("stream still stopped with drain_ready low after the stalled receivers were disabled (%0d tokens unsent)", act_queue.size()));
      end
    end

    // Let the remaining senders finish, which needs every forward credit back
    // Fresh tokens keep the running senders forwarding into disabled receivers, so that dropped tokens return credits in
    // the same cycles as issued ones.
    send_tokens(40, 2);
    drain_mode = 1;
    for (int p = first_sender; p < PES - 1; p += 2) begin
      for (int c = 0; c < split; c++) wait_idle(p, c, 50);
      for (int c = split; c < model.contexts; c++) begin
        reg_write(context_address(p, c, FIELD_CTRL), 0);
        model.disable_context(p, c);
      end
      for (int c = split; c < model.contexts; c++) wait_idle(p, c, 50);
    end
    stop_all();
    wait_quiet("forward pairs after the disables", 30000);
    check_drain_credits("forward pairs");
  endtask

  // Read back every CTRL, and STATUS where the run has set no flag
  task automatic read_back_ctrl(string what);
    for (int p = 0; p < PES; p++) begin
      for (int c = 0; c < model.contexts; c++) begin
        reg_expect(context_address(p, c, FIELD_CTRL), model.state[p][c] == STATE_IDLE ? 0 : 1, 'hffffffff, what);
        if (model.state[p][c] != STATE_DISABLING) begin
          reg_expect(context_address(p, c, FIELD_STATUS), model.state[p][c] == STATE_IDLE ? 1 << STATUS_IDLE : 1 << STATUS_RUNNING, 'hffffffff,
                     $sformatf("%s: pe %0d context %0d STATUS", what, p, c));
        end
      end
    end
  endtask

  task automatic test_core_reset();
    int failures;
    int response;
    int value;
    bit polling;
    note("core reset alone in mid-traffic, with APB accesses during it");
    for (int p = 0; p < 4; p++) fill_region(p, 0, 0);
    fill_region(1, 1, 0);
    fill_region(2, 1, 0);
    fill_region(4, 2, 0);
    wait_fills(20);
    start_context(0, 0, make_setup(OP_ADD, 0, 0, 0, 0, 7, 1));
    start_context(1, 0, make_setup(OP_DOT, 0, 0, 0, 0, 3, 1));
    start_context(3, 0, make_setup(OP_MAX, 1, 0, 0, 0, 3, 1));
    start_context(2, 0, make_setup(OP_RELU, 0, 1, 0, 0, 3, 1));
    auto_tokens = 1;
    fill_rows(5, 5 * model.region_rows, model.region_rows, 0, 0);
    wait_cycles(300);
    polling = 1;
    fork
      begin
        while (polling) apb_transfer(0, context_address(0, 0, FIELD_STATUS), 0, value, response);
      end
      begin
        wait_cycles(50);
        core_reset_pulse(6);

        // Access every port at once
        act_queue.push_front(random.word());
        fill_rows(0, model.region_rows, 1, 0, 0);
        polling = 0;
      end
    join
    apb_retry(0, ADDRESS_ID, 0, 20, value, failures);
    note($sformatf("first access after the reset failed %0d times", failures));
    hold_checks = 1;
    check_reset_state("after a core reset in mid-traffic", FIELD_CTRL, FIELD_STRIDE2);
    reg_expect(ADDRESS_FILL_PENDING, 0, 'hffffffff, "FILL_PENDING after a core reset");
    wait_quiet("after the mid-traffic reset", 20000);

    // Read back the first fill
    start_context(0, 1, make_setup(OP_ADD, 0, 0, 0, 0, 0, 0));
    send_tokens(8, 0);
    wait_quiet("word filled after the reset", 5000);
    stop_context(0, 1);

    note("core reset after one APB write");
    auto_tokens = 1;
    core_reset_pulse(6, 1);
    act_queue.push_front(random.word());
    enable_after_reset(1, 1, 1);
    wait_cycles(100);
    core_reset_pulse(6, 1);
    act_queue.push_front(random.word());
    apb_retry(0, context_address(1, 1, FIELD_CTRL), 0, 20, value, failures);
    check_refused(failures, "CTRL read after a core reset");
    hold_checks = 1;
    if (value != 0) fail("CTRL set after a core reset that followed one write");
    check_reset_state("after a core reset that followed one write");
    wait_quiet("after one write", 5000);

    note("core reset after two APB writes");
    auto_tokens = 1;
    core_reset_pulse(6, 1);
    apb_retry(1, context_address(2, 1, FIELD_BASE), 3, 20, value, failures);
    check_refused(failures, "BASE write after a core reset");
    void'(model.write_field(2, 1, FIELD_BASE, 3));
    enable_after_reset(2, 1);
    wait_cycles(100);
    core_reset_pulse(6, 1);
    apb_retry(0, context_address(2, 1, FIELD_BASE), 0, 20, value, failures);
    check_refused(failures, "BASE read after a core reset");
    hold_checks = 1;
    if (value != 0) fail("BASE kept after a core reset");
    check_reset_state("after a core reset that followed two writes");
    wait_quiet("after two writes", 5000);

    note("write in flight when rst_n asserts");
    fork
      begin
        int data;
        apb_transfer(1, context_address(3, 0, FIELD_CTRL), 1, data, response);
      end
      begin
        @(posedge apb_psel);
        repeat (3) @(negedge pclk);
        core_reset_pulse(6);
      end
    join
    if (response != RESPONSE_ERROR) fail($sformatf("write waiting for the core at a core reset: response %0d, expected PSLVERR", response));
    apb_retry(0, context_address(3, 0, FIELD_CTRL), 0, 20, value, failures);
    hold_checks = 1;
    check_reset_state("after a reset during a write");
    send_tokens(100, 0);
    wait_quiet("after a reset during a write", 5000);

    note("shortest core reset after an odd number of accesses");
    auto_tokens = 1;
    core_reset_pulse(6, 1);
    apb_retry(1, context_address(4, 2, FIELD_COUNT0), 3, 20, value, failures);
    check_refused(failures, "COUNT0 write after a core reset");
    void'(model.write_field(4, 2, FIELD_COUNT0, 3));
    reg_write(context_address(4, 2, FIELD_STRIDE0), 1);
    void'(model.write_field(4, 2, FIELD_STRIDE0, 1));
    enable_after_reset(4, 2);
    wait_cycles(60);
    core_reset_pulse(4, 1);
    act_queue.push_front(random.word());
    fill_rows(1, 0, 1, 0, 0);
    apb_retry(0, context_address(4, 2, FIELD_CTRL), 0, 20, value, failures);
    check_refused(failures, "CTRL read after the shortest core reset");
    hold_checks = 1;
    check_reset_state("after the shortest core reset");
    wait_quiet("after the shortest core reset", 5000);

    reset_at_one_edge();
  endtask

  // Pull rst_n low around one rising clk edge
  // rst_n falls before_ns ahead of the edge and rises after_ns behind it, so the first synchronizer flop samples it
  // low at that edge alone.
  task automatic core_reset_edge(real before_ns, real after_ns);
    reset_spacing();
    @(negedge clk);
    hold_checks = 0;
    #(clk_period_ns / 2.0 - before_ns);
    rst_n = 1'b0;
    @(posedge clk);
    #(after_ns);
    rst_n = 1'b1;
    reset_release_pclk = pclk_cycle;
  endtask

  // Check the ports through one core reset
  // The model drops the contexts only at the last falling clk edge within three cycles after rst_n falls, because a
  // result transferred before the reset has taken effect is still owed.
  task automatic watch_core_reset(string what);
    real fall_ns;
    real entry_ns;
    real act_ns;
    real fill_ns;
    real exit_ns;
    bit entered;
    reset_rise_ns = -1.0;
    act_ns = -1.0;
    fill_ns = -1.0;
    entered = 0;
    wait (rst_n === 1'b0);
    fall_ns = $realtime;
    entry_ns = fall_ns + 3.0 * clk_period_ns + 0.001;
    fork
      begin
        wait (rst_n === 1'b1);
        reset_rise_ns = $realtime;
      end
    join_none

    forever begin
      real edge_ns;
      @(negedge clk);
      edge_ns = $realtime - clk_period_ns / 2.0;

      // Skip the edges before the entry bound
      if ($realtime + clk_period_ns <= entry_ns) continue;

      // Expect quiet ports from the entry bound
      if (!entered || rst_n !== 1'b1) begin
        if (act_ready !== 1'b0 || fill_ready !== 1'b0 || drain_valid !== 1'b0) begin
          fail($sformatf("%s: port active %0.2f cycles after rst_n fell: act_ready %b fill_ready %b drain_valid %b",
                         what, ($realtime - fall_ns) / clk_period_ns, act_ready, fill_ready, drain_valid));
        end
      end
      if (!entered) begin
        entered = 1;
        model.core_reset();
        continue;
      end
      if (drain_valid !== 1'b0) fail($sformatf("%s: drain_valid %b after the core reset took effect", what, drain_valid));

      // Find the edge where both readies are back
      if (reset_rise_ns >= 0.0) begin
        if (act_ns < 0.0 && act_ready === 1'b1) act_ns = edge_ns;
        if (fill_ns < 0.0 && fill_ready === 1'b1) fill_ns = edge_ns;
        if (act_ns >= 0.0 && fill_ns >= 0.0) break;
        if (edge_ns > reset_rise_ns + 4.0 * clk_period_ns + 0.001) break;
      end
    end

    // Check the exit bound
    exit_ns = (act_ns < 0.0 || fill_ns < 0.0) ? $realtime : (act_ns > fill_ns) ? act_ns : fill_ns;
    reset_exit_cycles = (exit_ns - reset_rise_ns) / clk_period_ns;
    if (reset_exit_cycles > 4.001) begin
      fail($sformatf("%s: act_ready and fill_ready not both back within 4 cycles after rst_n rose (%0.2f cycles)", what, reset_exit_cycles));
    end
    note($sformatf("%s: rst_n low %0.2f cycles, readies back %0.2f cycles after rst_n rose (act_ready %0.2f, fill_ready %0.2f)",
                   what, (reset_rise_ns - fall_ns) / clk_period_ns, reset_exit_cycles,
                   (act_ns - reset_rise_ns) / clk_period_ns, (fill_ns - reset_rise_ns) / clk_period_ns));
    reset_exit_done = 1;

    // Expect no result until the next enable
    while (drain_quiet) begin
      @(negedge clk);
      if (drain_quiet && drain_valid !== 1'b0) fail($sformatf("%s: drain_valid %b after the core reset, before any enable", what, drain_valid));
    end
  endtask

  // Contexts that drain in each PE
  function automatic int drained_contexts(int pe);
    return (pe % 2 == 0) ? 2 : 4;
  endfunction

  task automatic start_drained_adds();
    for (int p = 0; p < PES; p++) begin
      for (int c = 0; c < drained_contexts(p); c++) start_context(p, c, make_setup(OP_ADD, 0, 0, 0, 0, 7, 1));
    end
  endtask

  // Contexts that forward along every PE, above the drained ones
  function automatic int chained_context(int k);
    return drained_contexts(1) + k;
  endfunction

  // Start two forwarding chains from PE 0 to PE 7
  // Each chain has one context in every PE. PE 0 takes the stream, PEs 1 to 6 forward what they receive, and PE 7
  // drains one DOT result for every four tokens, so the chains add little to the drain port.
  task automatic start_forward_chains();
    for (int k = 0; k < 2; k++) start_context(PES - 1, chained_context(k), make_setup(OP_DOT, 1, 0, 0, 0, 3, 0));
    for (int p = PES - 2; p >= 0; p--) begin
      for (int k = 0; k < 2; k++) begin
        start_context(p, chained_context(k), make_setup(1 + (p + k) % 3, (p == 0) ? 0 : 1, 1, chained_context(k), 0, 0, 0));
      end
    end
  endtask

  // Reset forwarded traffic, with drained traffic where asked, and check what the reset leaves
  // A low_cycles of 0 pulls rst_n low around one rising clk edge alone.
  task automatic reset_traffic(int low_cycles, bit drained, string what, output real exit_cycles);
    int value;
    int failures;
    real before_ns;
    real after_ns;
    auto_tokens = 1;
    start_forward_chains();
    if (drained) start_drained_adds();
    wait_cycles(300 + random.range(0, 7));
    drain_quiet = 1;
    reset_exit_done = 0;
    fork
      watch_core_reset(what);
    join_none
    if (low_cycles == 0) begin
      before_ns = 0.1 * random.range(1, 5);
      after_ns = 0.1 * random.range(1, 5);
      note($sformatf("%s: rst_n low from %0.1f ns before a rising clk edge to %0.1f ns after it, %0d results checked so far",
                     what, before_ns, after_ns, drained_total));
      core_reset_edge(before_ns, after_ns);
    end else begin
      note($sformatf("%s: rst_n low for %0d cycles, %0d results checked so far", what, low_cycles, drained_total));
      core_reset_pulse(low_cycles);
    end
    wait (reset_exit_done);
    exit_cycles = reset_exit_cycles;
    apb_retry(0, ADDRESS_ID, 0, 20, value, failures);
    hold_checks = 1;
    check_reset_state(what, FIELD_CTRL, FIELD_STATUS);
    drain_quiet = 0;
  endtask

  task automatic reset_at_one_edge();
    real long_exit;
    real edge_exit[4];
    int issues[PES];
    int previous[PES];
    int total;
    bit moving;
    string counts;
    note("core reset seen at one clk edge, with drained ADD results in every PE and forwarded results along two chains");
    for (int p = 0; p < PES; p++) begin
      for (int c = 0; c < drained_contexts(p); c++) fill_rows(p, c * model.region_rows, 8, 0, 0);
      for (int k = 0; k < 2; k++) fill_rows(p, chained_context(k) * model.region_rows, 1, 2, 0);
    end
    wait_fills(20);

    // Compare with a long pulse
    reset_traffic(6, 1, "long core reset under drained and forwarded traffic", long_exit);

    // Forward alone in the first one-edge pass
    // Every token makes 24 drained results against one drain transfer per cycle, so the drained contexts hold the
    // stream to about one token in 24 cycles. Without them the chains run at their credit rate, and forwarded
    // results leave several PEs at most edges.
    reset_traffic(0, 0, "one-edge core reset 0 under forwarded traffic alone", edge_exit[0]);
    for (int pass = 1; pass < 4; pass++) begin
      reset_traffic(0, 1, $sformatf("one-edge core reset %0d", pass), edge_exit[pass]);
    end

    // Stall the drain with every PE's contexts started from a quiet stream
    note("drain stall after the one-edge resets");
    auto_tokens = 0;
    while (act_queue.size() > 0 || act_valid) @(negedge clk);
    wait_cycles(80);
    drain_mode = 2;
    start_drained_adds();
    send_tokens(24, 0);
    for (int p = 0; p < PES; p++) previous[p] = -1;
    moving = 1;
    for (int poll = 0; poll < 20 && moving; poll++) begin
      wait_cycles(100);
      moving = 0;
      for (int p = 0; p < PES; p++) begin
        reg_read(tile_address(p, FIELD_ISSUE_COUNT), issues[p]);
        if (issues[p] != previous[p]) moving = 1;
        previous[p] = issues[p];
      end
    end
    if (moving) fail("drain stall: PEs still issuing with drain_ready low");
    if (act_ready !== 1'b0) fail("drain stall: act_ready high with every PE stopped");

    // Expect six to nine results from each PE, 51 in all
    total = 0;
    counts = "";
    for (int p = 0; p < PES; p++) begin
      total += issues[p];
      counts = {counts, $sformatf(" %0d", issues[p])};
      if (issues[p] < DRAIN_ENTRIES || issues[p] > DRAIN_ENTRIES + DRAIN_OUTPUT_ENTRIES) begin
        fail($sformatf("drain stall: pe %0d stopped after %0d results", p, issues[p]));
      end
      reg_expect(tile_address(p, FIELD_DRAIN_CREDITS), 0, 'hffffffff, $sformatf("drain stall: pe %0d DRAIN_CREDITS", p));
    end
    note($sformatf("drain stall: PEs stopped after%s results, %0d in all", counts, total));
    if (total != PES * DRAIN_ENTRIES + DRAIN_OUTPUT_ENTRIES) fail($sformatf("drain stall: %0d results issued, expected %0d", total, PES * DRAIN_ENTRIES + DRAIN_OUTPUT_ENTRIES));

    // Release and take every result once
    drain_mode = 0;
    wait_quiet("drain stall released", 20000);
    check_issue_counts("drain stall released");
    stop_all();
    check_drain_credits("drain stall released");

    // Forward along both chains again
    note("forwarding chains after the one-edge resets");
    start_forward_chains();
    send_tokens(200, 0);
    wait_quiet("forwarding chains after the one-edge resets", 20000);
    check_issue_counts("forwarding chains after the one-edge resets");
    stop_all();
    note($sformatf("readies back after rst_n rose: %0.2f cycles after the long pulse, %0.2f %0.2f %0.2f %0.2f after the one-edge pulses",
                   long_exit, edge_exit[0], edge_exit[1], edge_exit[2], edge_exit[3]));
  endtask

  // Pulse the APB reset, and start the next access in the first pclk cycle after it unless one is in progress
  task automatic apb_reset_pulse(int low_pclk, bit first_cycle = 1);
    reset_spacing();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (low_pclk) @(negedge pclk);
    presetn = 1'b1;
    reset_release_pclk = pclk_cycle;
    apb_immediate = first_cycle;
  endtask

  task automatic test_apb_reset();
    int failures;
    int response;
    int value;
    int low;
    note("APB reset alone in mid-traffic");
    for (int p = 0; p < 6; p++) fill_region(p, 0, 0);
    fill_region(2, 1, 0);
    fill_region(5, 2, 2);
    wait_fills(20);
    start_context(0, 0, make_setup(OP_ADD, 0, 0, 0, 0, 7, 1));
    start_context(2, 1, make_setup(OP_DOT, 0, 0, 0, 0, 7, 1));
    start_context(4, 0, make_setup(OP_MAX, 1, 0, 0, 0, 3, 1));
    start_context(3, 0, make_setup(OP_ADD, 0, 1, 0, 0, 3, 1));
    configure(5, 2, make_setup(OP_ADD, 0, 0, 0, 0, 3, 1));
    auto_tokens = 1;
    fill_rows(6, 5 * model.region_rows, model.region_rows, 0, 0);
    wait_cycles(200);

    // Abandon a read in flight
    fork
      begin
        apb_transfer(0, context_address(2, 1, FIELD_STATUS), 0, value, response);
      end
      begin
        @(posedge apb_psel);
        repeat (4) @(negedge pclk);
        apb_reset_pulse(6);
      end
    join
    if (response != RESPONSE_ABANDONED) note($sformatf("read in flight at the APB reset completed with response %0d", response));
    apb_retry(0, ADDRESS_ID, 0, 40, value, failures);
    note($sformatf("first access after the APB reset failed %0d times", failures));
    check_refused(failures, "ID read after an APB reset");
    if (value != CLUSTER_ID) fail("ID after the APB reset");
    wait_cycles(300);
    read_back_ctrl("CTRL after an APB reset in mid-traffic");

    // Hold a read through an APB reset that asserts while it waits for the core
    note("read held through an APB reset that asserts while it waits");
    fork
      begin
        apb_transfer(0, context_address(2, 1, FIELD_STATUS), 0, value, response, 1);
      end
      begin
        @(posedge apb_penable);
        apb_reset_pulse(6, 0);
      end
    join
    if (response != RESPONSE_ERROR) fail($sformatf("read held through an APB reset: response %0d, expected PSLVERR", response));

    // Start a read while presetn is low
    note("read started while presetn is low");
    fork
      apb_reset_pulse(12, 0);
      begin
        @(negedge presetn);
        repeat (5) @(negedge pclk);
        apb_transfer(0, context_address(0, 0, FIELD_CTRL), 0, value, response, 1);
      end
    join
    if (response != RESPONSE_ERROR) fail($sformatf("read started in an APB reset: response %0d, expected PSLVERR", response));
    apb_retry(0, context_address(0, 0, FIELD_STATUS), 0, 40, value, failures);
    if (value != (1 << STATUS_RUNNING)) fail($sformatf("STATUS of context 0 of PE 0 %02h after the APB resets", value));

    note("APB reset after one write");
    apb_reset_pulse(6);
    low = model.stream.size();
    low = (low > WINDOW_SLACK) ? low - WINDOW_SLACK : 0;
    void'(model.enable(5, 2, low, low + WINDOW_AHEAD));
    apb_retry(1, context_address(5, 2, FIELD_CTRL), 1, 40, value, failures);
    check_refused(failures, "enable after an APB reset");
    model.limit_start(model.current_epoch(5, 2), model.stream.size());
    apb_reset_pulse(6);
    apb_retry(0, context_address(5, 2, FIELD_STATUS), 0, 40, value, failures);
    check_refused(failures, "STATUS read after an APB reset");
    if (value != (1 << STATUS_RUNNING)) fail($sformatf("STATUS of the last written context %02h after the APB reset", value));
    expect_status(0, 0, 1 << STATUS_RUNNING, "context 0 of PE 0 after the APB reset");
    read_back_ctrl("CTRL after an APB reset that followed one write");
    wait_quiet("APB reset", 30000);
    check_issue_counts("APB reset");
    stop_all();
  endtask

  // Run selection

  initial begin
    int outcome;
    errors = 0;
    started = 0;
    cycle = 0;
    pclk_cycle = 0;
    checking = 0;
    hold_checks = 0;
    act_valid = 1'b0;
    act_data = '0;
    act_taken = 0;
    auto_tokens = 0;
    act_gap_percent = 0;
    last_accept_cycle = 0;
    act_stall_run = 0;
    act_stall_longest = 0;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    fill_gap_percent = 0;
    fill_taken = 0;
    fills_accepted = 0;
    drain_mode = 0;
    drain_ready_percent = 100;
    drain_waiting = 0;
    drained_total = 0;
    print_results = 0;
    for (int p = 0; p < PES; p++) begin
      drained[p] = 0;
      order_check[p] = 0;
      order_skip[p] = 0;
      order_last[p] = 0;
    end
    order_checked = 0;
    apb_issued = 0;
    apb_done = 0;
    apb_gap_max = 0;
    apb_accesses = 0;
    apb_longest = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    reset_low_cycles = 0;
    apb_reset_low_cycles = 0;
    reset_release_pclk = 0;
    apb_immediate = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    watchdog_cycles = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "ops";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    random = new(seed);
    apb_noise = new(seed + 1000);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "ops": watchdog_cycles = 150000;
      "sat32": watchdog_cycles = 100000;
      "workload": watchdog_cycles = 60000;
      "forward": watchdog_cycles = 60000;
      "stalls": watchdog_cycles = 200000;
      "fill": watchdog_cycles = 100000;
      "reconfig": watchdog_cycles = 100000;
      "errors": watchdog_cycles = 100000;
      "drain_all": watchdog_cycles = 200000;
      "core_reset": watchdog_cycles = 150000;
      "apb_reset": watchdog_cycles = 80000;
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    start_up();
    started = 1;
  end

  // Print the verdict
  task automatic finish_run();
    wait_cycles(200);
    if (model.missing() != 0) fail($sformatf("results missing at the end:%s", model.missing_report()));
    note($sformatf("%0d results checked, %0d tokens and %0d fill words taken, %0d APB accesses",
                   drained_total, model.stream.size(), fills_accepted, apb_accesses));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Run each test in its own process, which keeps each compiled function small.
  initial begin
    wait (started);
    if (test_name == "ops") begin
      test_ops();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "sat32") begin
      test_sat32();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "forward") begin
      test_forward();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stalls") begin
      test_stalls();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fill") begin
      test_fill();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reconfig") begin
      test_reconfig();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "drain_all") begin
      test_drain_all();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_run();
    end
  end

endmodule
