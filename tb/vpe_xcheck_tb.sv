// Four-state simulation of reset, traffic and forwarding enables

`timescale 1ns/1ps

module vpe_xcheck_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real PCLK_PERIOD = 5.0;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 100;
  localparam int RUN_CYCLES = 400;
  localparam int TOKENS = 8;
  localparam int APB_TIMEOUT = 64;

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

  // Run both clocks
  // pclk starts 0.37 ns late, so its edges never line up with those of clk.
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #0.37;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  int clk_cycles = 0;
  int pclk_cycles = 0;

  always @(posedge clk) clk_cycles <= clk_cycles + 1;
  always @(posedge pclk) pclk_cycles <= pclk_cycles + 1;

  // Control outputs of the top
  wire [1:0] apb_controls = {apb_pready, apb_pslverr};
  wire [18:0] core_controls = {act_ready, fill_ready, drain_valid, drain_tag, scan_out};

  // Control outputs of the tiles
  // Each group is act_in_ready, rd_req_valid, res_valid, res_drain, fwd_crd_out_valid.
  wire [39:0] tile_controls = {
    dut.u_pe7.act_in_ready, dut.u_pe7.rd_req_valid, dut.u_pe7.res_valid, dut.u_pe7.res_drain, dut.u_pe7.fwd_crd_out_valid,
    dut.u_pe6.act_in_ready, dut.u_pe6.rd_req_valid, dut.u_pe6.res_valid, dut.u_pe6.res_drain, dut.u_pe6.fwd_crd_out_valid,
    dut.u_pe5.act_in_ready, dut.u_pe5.rd_req_valid, dut.u_pe5.res_valid, dut.u_pe5.res_drain, dut.u_pe5.fwd_crd_out_valid,
    dut.u_pe4.act_in_ready, dut.u_pe4.rd_req_valid, dut.u_pe4.res_valid, dut.u_pe4.res_drain, dut.u_pe4.fwd_crd_out_valid,
    dut.u_pe3.act_in_ready, dut.u_pe3.rd_req_valid, dut.u_pe3.res_valid, dut.u_pe3.res_drain, dut.u_pe3.fwd_crd_out_valid,
    dut.u_pe2.act_in_ready, dut.u_pe2.rd_req_valid, dut.u_pe2.res_valid, dut.u_pe2.res_drain, dut.u_pe2.fwd_crd_out_valid,
    dut.u_pe1.act_in_ready, dut.u_pe1.rd_req_valid, dut.u_pe1.res_valid, dut.u_pe1.res_drain, dut.u_pe1.fwd_crd_out_valid,
    dut.u_pe0.act_in_ready, dut.u_pe0.rd_req_valid, dut.u_pe0.res_valid, dut.u_pe0.res_drain, dut.u_pe0.fwd_crd_out_valid
  };

  // Name a bit of the tile group
  function automatic string tile_signal(int bit_index);
    string name;
    case (bit_index % 5)
      0: name = "fwd_crd_out_valid";
      1: name = "res_drain";
      2: name = "res_valid";
      3: name = "rd_req_valid";
      default: name = "act_in_ready";
    endcase
    return $sformatf("u_pe%0d.%s", bit_index / 5, name);
  endfunction

  // Name a bit of the core group
  function automatic string core_signal(int bit_index);
    if (bit_index < 9)
      return $sformatf("scan_out[%0d]", bit_index);
    if (bit_index < 16)
      return $sformatf("drain_tag[%0d]", bit_index - 9);
    if (bit_index == 16)
      return "drain_valid";
    if (bit_index == 17)
      return "fill_ready";
    return "act_ready";
  endfunction

  bit checking = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknown_samples = 0;
  int failures = 0;
  bit [18:0] core_reported = '0;
  bit [39:0] tile_reported = '0;
  bit [1:0] apb_reported = '0;

  // Sample the clk outputs in the middle of each cycle
  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      for (int i = 0; i < 19; i++) begin
        if (core_controls[i] !== 1'b0 && core_controls[i] !== 1'b1) begin
          unknown_samples++;
          if (!core_reported[i])
            $display("xcheck: FAIL %s is %b at clk cycle %0d (%.3f ns)", core_signal(i), core_controls[i], clk_cycles, $realtime);
          core_reported[i] = 1'b1;
        end
      end
      for (int i = 0; i < 40; i++) begin
        if (tile_controls[i] !== 1'b0 && tile_controls[i] !== 1'b1) begin
          unknown_samples++;
          if (!tile_reported[i])
            $display("xcheck: FAIL %s is %b at clk cycle %0d (%.3f ns)", tile_signal(i), tile_controls[i], clk_cycles, $realtime);
          tile_reported[i] = 1'b1;
        end
      end
    end
  end

  // Sample the pclk outputs likewise
  always @(negedge pclk) begin
    if (checking) begin
      apb_samples++;
      for (int i = 0; i < 2; i++) begin
        if (apb_controls[i] !== 1'b0 && apb_controls[i] !== 1'b1) begin
          unknown_samples++;
          if (!apb_reported[i])
            $display("xcheck: FAIL %s is %b at pclk cycle %0d (%.3f ns)", i ? "apb_pready" : "apb_pslverr", apb_controls[i], pclk_cycles, $realtime);
          apb_reported[i] = 1'b1;
        end
      end
    end
  end

  // Count the unknown outputs before the reset takes effect
  // A count of zero would mean that something set the flops, and the check would prove nothing.
  int early_unknown = -1;

  initial begin
    @(negedge clk);
    early_unknown = 0;
    for (int i = 0; i < 19; i++)
      early_unknown += (core_controls[i] !== 1'b0 && core_controls[i] !== 1'b1);
    for (int i = 0; i < 40; i++)
      early_unknown += (tile_controls[i] !== 1'b0 && tile_controls[i] !== 1'b1);
    $display("xcheck: %0d of 59 clk control outputs unknown in the first cycle", early_unknown);
  end

  // Make one APB access
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output bit timed_out);
    int waited = 0;
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    timed_out = 1'b0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && !timed_out) begin
      waited++;
      if (waited >= APB_TIMEOUT)
        timed_out = 1'b1;
      else
        @(posedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Offer activation tokens
  int tokens_taken = 0;

  task automatic send_tokens(input int count);
    @(posedge clk);
    #0.1;
    for (int k = 0; k < count; k++) begin
      act_valid = 1'b1;
      act_data = {16{8'(k + 1)}};
      @(posedge clk);
      while (act_ready !== 1'b1)
        @(posedge clk);
      tokens_taken++;
      #0.1;
    end
    act_valid = 1'b0;
  endtask

  // Offer fill words to bank 0
  int fills_taken = 0;

  task automatic send_fills(input int count);
    @(posedge clk);
    #0.1;
    for (int k = 0; k < count; k++) begin
      fill_valid = 1'b1;
      fill_addr = 11'(k);
      fill_data = {4{32'(k + 32'h100)}};
      @(posedge clk);
      while (fill_ready !== 1'b1)
        @(posedge clk);
      fills_taken++;
      #0.1;
    end
    fill_valid = 1'b0;
  endtask

  // Configuration accesses that must end without an error or a time-out and read known data
  int config_failures = 0;
  int config_reads = 0;

  // The register map repeats the reference model's (package vpe_model_pkg), which Icarus Verilog cannot compile.
  localparam int FIELD_CTRL = 0;
  localparam int FIELD_STATUS = 1;
  localparam int FIELD_MODE = 2;
  function automatic logic [15:0] context_address(int pe, int index, int field);
    return 16'(pe * 'h400 + ((index << 4) | field) * 4);
  endfunction

  task automatic config_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    bit timed_out;
    apb_access(1'b1, address, data, ignored, error, timed_out);
    if (timed_out || error !== 1'b0) begin
      $display("xcheck: FAIL write of 0x%08h to 0x%04h ended with PSLVERR %b (time-out %b)", data, address, error, timed_out);
      config_failures++;
    end
  endtask

  task automatic config_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    bit timed_out;
    apb_access(1'b0, address, 32'd0, data, error, timed_out);
    config_reads++;
    if (timed_out || error !== 1'b0) begin
      $display("xcheck: FAIL read of 0x%04h ended with PSLVERR %b (time-out %b)", address, error, timed_out);
      config_failures++;
    end
    if ($isunknown(data)) begin
      $display("xcheck: FAIL read of 0x%04h returned 0x%08h with unknown bits", address, data);
      config_failures++;
    end
  endtask

  // Enable a forwarding context in every PE, read its status, and disable it again
  // Context 0 forwards to context 1 of the next PE (MODE 0x18: DST 1, DST_CTX 1, SRC 0, DOT), and no other context
  // of the PE is enabled, so the enable checks of every term must read known and clear: PEs 0 to 6 start
  // (STATUS 0x01, RUNNING), and PE 7 refuses the destination (STATUS 0x12, IDLE and ERR_DEST_LAST).
  localparam int IDLE_POLLS = 8;
  int forward_enables = 0;

  task automatic forward_enable_check(input int pe);
    logic [31:0] status;
    logic [31:0] expected;
    int polls;
    expected = (pe == 7) ? 32'h12 : 32'h01;
    config_write(context_address(pe, 0, FIELD_MODE), 32'h18);
    config_write(context_address(pe, 0, FIELD_CTRL), 32'h1);
    config_read(context_address(pe, 0, FIELD_STATUS), status);
    if (status !== expected) begin
      $display("xcheck: FAIL PE %0d context 0 STATUS after a forwarding enable reads 0x%08h, expected 0x%08h", pe, status, expected);
      config_failures++;
    end
    if (pe == 7)
      return;
    forward_enables++;
    config_write(context_address(pe, 0, FIELD_CTRL), 32'h0);
    polls = 0;
    do begin
      config_read(context_address(pe, 0, FIELD_STATUS), status);
      polls++;
    end while (status !== 32'h02 && polls < IDLE_POLLS);
    if (status !== 32'h02) begin
      $display("xcheck: FAIL PE %0d context 0 STATUS after the disable reads 0x%08h after %0d polls, expected 0x00000002", pe, status, polls);
      config_failures++;
    end
  endtask

  // Reset, then idle and simple traffic
  logic [31:0] read_data;
  logic read_error;
  bit timed_out;
  logic [31:0] id_value;
  bit id_timed_out;
  logic unmapped_error;
  bit unmapped_timed_out;
  int clk_release;
  int pclk_release;
  int check_start;

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    act_valid = 1'b0;
    act_data = '0;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    drain_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("xcheck: flops start unknown, rst_n and presetn low");

    // Hold both resets for RESET_CYCLES of each clock
    wait (clk_cycles >= RESET_CYCLES && pclk_cycles >= RESET_CYCLES);
    #0.29;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("xcheck: resets released at %.3f ns, after %0d clk and %0d pclk cycles", $realtime, clk_cycles, pclk_cycles);

    // Let the reset end in both domains
    // The core reset ends within four clk cycles of the pin, and the APB reset after its synchronizer.
    clk_release = clk_cycles;
    pclk_release = pclk_cycles;
    wait (clk_cycles >= clk_release + SETTLE_CYCLES && pclk_cycles >= pclk_release + SETTLE_CYCLES);
    checking = 1'b1;
    check_start = clk_cycles;
    $display("xcheck: checking from clk cycle %0d, pclk cycle %0d", clk_cycles, pclk_cycles);

    // Idle with the drain stalled
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck: %0d idle cycles done", IDLE_CYCLES);

    // Traffic on every port
    drain_ready = 1'b1;
    fork
      send_tokens(TOKENS);
      send_fills(2);
      begin
        apb_access(1'b0, 16'h2000, 32'd0, id_value, read_error, id_timed_out);
        apb_access(1'b0, 16'h1FC0, 32'd0, read_data, read_error, timed_out);
        $display("xcheck: TILE_INFO of PE 7 reads 0x%08h", read_data);
        apb_access(1'b1, 16'h2400, 32'd1, read_data, unmapped_error, unmapped_timed_out);
      end
    join
    $display("xcheck: %0d tokens and %0d fill words taken, ID reads 0x%08h, unmapped write PSLVERR %b",
             tokens_taken, fills_taken, id_value, unmapped_error);

    // Forwarding enables in every PE
    for (int pe = 0; pe < 8; pe++)
      forward_enable_check(pe);
    $display("xcheck: forwarding context 0 enabled in 8 PEs, to run in %0d and to be refused in PE 7, %0d status reads, %0d configuration failures",
             forward_enables, config_reads, config_failures);

    // Finish the run
    while (clk_cycles < check_start + RUN_CYCLES)
      @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    $display("xcheck: %0d clk and %0d pclk samples, %0d unknown", core_samples, apb_samples, unknown_samples);

    // Judge the run
    if (unknown_samples != 0)
      failures++;
    if (early_unknown <= 0) begin
      $display("xcheck: FAIL no control output was unknown before reset, so the flops did not start unknown");
      failures++;
    end
    if (core_samples == 0 || apb_samples == 0) begin
      $display("xcheck: FAIL no samples taken");
      failures++;
    end
    if (id_timed_out || id_value !== 32'h56504501) begin
      $display("xcheck: FAIL the ID register read 0x%08h (time-out %b), so APB did not leave reset", id_value, id_timed_out);
      failures++;
    end
    if (unmapped_timed_out || unmapped_error !== 1'b1) begin
      $display("xcheck: FAIL an unmapped write ended without PSLVERR (time-out %b)", unmapped_timed_out);
      failures++;
    end
    if (config_failures != 0 || forward_enables != 7)
      failures++;
    if (tokens_taken != TOKENS || fills_taken != 2) begin
      $display("xcheck: FAIL the activation or fill port took too few words");
      failures++;
    end
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish(0);
  end

  // Stop a run that hangs
  initial begin
    #(CLK_PERIOD * (RUN_CYCLES + 4000));
    $display("xcheck: FAIL time-out at %.3f ns", $realtime);
    $display("XCHECK FAIL");
    $finish(0);
  end

endmodule
