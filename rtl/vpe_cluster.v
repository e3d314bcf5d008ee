// Sonorant-VPE cluster top

module vpe_cluster (
  input clk,
  input pclk,
  input rst_n,
  input presetn,

  input act_valid,
  output act_ready,
  input [127:0] act_data,

  input fill_valid,
  output fill_ready,
  input [10:0] fill_addr,
  input [127:0] fill_data,

  output drain_valid,
  input drain_ready,
  output [6:0] drain_tag,
  output [127:0] drain_data,

  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [15:0] apb_paddr,
  input [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output apb_pready,
  output apb_pslverr,

  input scan_en,
  input [8:0] scan_in,
  output [8:0] scan_out
);

  wire core_reset_sync_n;
  reg core_reset_sync_last_n;
  reg core_reset_sync_prior_n;
  wire core_reset_early_n;
  wire apb_reset_n;
  reg core_reset_n;

  wire [7:0] chain_valid;
  wire [7:0] chain_ready;
  wire [1023:0] chain_data;

  wire [7:0] pe_act_valid;
  wire [7:0] pe_act_ready;
  wire [1023:0] pe_act_data;
  wire [7:0] pe_fwd_valid;
  wire [31:0] pe_fwd_ctx;
  wire [31:0] pe_fwd_src;
  wire [1023:0] pe_fwd_data;
  wire [7:0] pe_fwd_crd_out_valid;
  wire [31:0] pe_fwd_crd_out_src;
  wire [7:0] pe_fwd_crd_in_valid;
  wire [31:0] pe_fwd_crd_in_src;
  wire [7:0] pe_rd_req_valid;
  wire [7:0] pe_rd_req_ready;
  wire [63:0] pe_rd_req_addr;
  wire [7:0] pe_rd_rsp_valid;
  wire [1023:0] pe_rd_rsp_data;
  wire [7:0] pe_res_valid;
  wire [7:0] pe_res_drain;
  wire [31:0] pe_res_ctx;
  wire [31:0] pe_res_src;
  wire [1023:0] pe_res_data;
  wire [7:0] pe_drn_crd;
  wire [7:0] pe_cfg_sel;
  wire [255:0] pe_cfg_rdata;

  wire cfg_write;
  wire [7:0] cfg_addr;
  wire [31:0] cfg_wdata;

  wire [7:0] bank_fill;
  wire [7:0] bank_written;
  wire [31:0] column_row;
  wire [511:0] column_data;
  wire [7:0] fill_pending;

  wire request;
  wire acknowledge;
  wire access_write;
  wire [11:0] access_address;
  wire [31:0] access_wdata;
  wire [31:0] access_rdata;
  wire core_flag;
  wire core_flag_echo;
  wire apb_flag;
  wire apb_flag_echo;

  // Synchronize both resets in their own domains
  vpe_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_reset_sync_n)
  );

  vpe_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_in_n(presetn),
    .reset_out_n(apb_reset_n)
  );

  // Hold the core reset low for at least two cycles
  // A pulse that the synchronizer sees at one edge alone is held for a second
  // cycle, which ends that reset one cycle later. A longer pulse passes unchanged.
  // The early and the registered reset then share at least one edge: state
  // that the registered reset clears cannot refill an output that the early
  // reset has cleared, and a tile output loaded at the edge where the tile's
  // reset begins is sampled while the top's registered reset still acts.
  always @(posedge clk) begin
    core_reset_sync_last_n <= core_reset_sync_n;
    core_reset_sync_prior_n <= core_reset_sync_last_n;
  end

  assign core_reset_early_n = core_reset_sync_n & (core_reset_sync_last_n | ~core_reset_sync_prior_n);

  // Register the core reset for the tiles and the top logic
  // Ready outputs and the tile selects use the early reset, one cycle
  // earlier, so that they are low in every cycle of the reset.
  always @(posedge clk) begin
    core_reset_n <= core_reset_early_n;
  end

  // Leave scan to the flow, which stitches the chains
  // scan_en reaches the tiles and the test enables of the top's clock gates.
  assign scan_out = 9'd0;

  // Configure through APB
  vpe_apb_slave u_apb_slave (
    .pclk(pclk),
    .preset_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .acknowledge(acknowledge),
    .access_rdata(access_rdata),
    .apb_flag(apb_flag),
    .apb_flag_echo(apb_flag_echo),
    .core_flag(core_flag),
    .core_flag_echo(core_flag_echo)
  );

  vpe_cfg_bus u_cfg_bus (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .request(request),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .acknowledge(acknowledge),
    .access_rdata(access_rdata),
    .core_flag(core_flag),
    .core_flag_echo(core_flag_echo),
    .apb_flag(apb_flag),
    .apb_flag_echo(apb_flag_echo),
    .fill_pending(fill_pending),
    .cfg_sel(pe_cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(pe_cfg_rdata)
  );

  // Distribute fill words along the SRAM row
  vpe_fill_dist u_fill_dist (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .bank_fill(bank_fill),
    .column_row(column_row),
    .column_data(column_data),
    .bank_written(bank_written),
    .fill_pending(fill_pending)
  );

  // Merge drained results onto the drain port
  vpe_drain_merge u_drain_merge (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .res_valid(pe_res_valid),
    .res_drain(pe_res_drain),
    .res_src(pe_res_src),
    .res_data(pe_res_data),
    .drn_crd(pe_drn_crd),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_tag(drain_tag),
    .drain_data(drain_data)
  );

  // Enter the activation chain at stage 0
  assign chain_valid[0] = act_valid;
  assign chain_data[127:0] = act_data;
  assign act_ready = chain_ready[0];

  // Tie off the forward inputs of PE 0 and the credit inputs of PE 7
  assign pe_fwd_valid[0] = 1'b0;
  assign pe_fwd_ctx[3:0] = 4'd0;
  assign pe_fwd_src[3:0] = 4'd0;
  assign pe_fwd_data[127:0] = 128'd0;
  assign pe_fwd_crd_in_valid[7] = 1'b0;
  assign pe_fwd_crd_in_src[31:28] = 4'd0;

  // PE 0
  vpe_chain_stage u_chain0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .in_valid(chain_valid[0]),
    .in_ready(chain_ready[0]),
    .in_data(chain_data[127:0]),
    .out_valid(chain_valid[1]),
    .out_ready(chain_ready[1]),
    .out_data(chain_data[255:128]),
    .tile_act_valid(pe_act_valid[0]),
    .tile_act_ready(pe_act_ready[0]),
    .tile_act_data(pe_act_data[127:0]),
    .previous_res_valid(1'b0),
    .previous_res_drain(1'b0),
    .previous_res_ctx(4'd0),
    .previous_res_src(4'd0),
    .previous_res_data(128'd0),
    .tile_fwd_valid(),
    .tile_fwd_ctx(),
    .tile_fwd_src(),
    .tile_fwd_data(),
    .tile_credit_valid(pe_fwd_crd_out_valid[0]),
    .tile_credit_src(pe_fwd_crd_out_src[3:0]),
    .previous_credit_valid(),
    .previous_credit_src()
  );

  vpe_bank_feeder u_feeder0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .rd_req_valid(pe_rd_req_valid[0]),
    .rd_req_ready(pe_rd_req_ready[0]),
    .rd_req_addr(pe_rd_req_addr[7:0]),
    .rd_rsp_valid(pe_rd_rsp_valid[0]),
    .rd_rsp_data(pe_rd_rsp_data[127:0]),
    .fill_valid(bank_fill[0]),
    .fill_row(column_row[7:0]),
    .fill_data(column_data[127:0]),
    .fill_written(bank_written[0])
  );

  vpe_tile u_pe0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(),
    .act_in_valid(pe_act_valid[0]),
    .act_in_ready(pe_act_ready[0]),
    .act_in_data(pe_act_data[127:0]),
    .fwd_in_valid(pe_fwd_valid[0]),
    .fwd_in_ctx(pe_fwd_ctx[3:0]),
    .fwd_in_src(pe_fwd_src[3:0]),
    .fwd_in_data(pe_fwd_data[127:0]),
    .fwd_crd_out_valid(pe_fwd_crd_out_valid[0]),
    .fwd_crd_out_src(pe_fwd_crd_out_src[3:0]),
    .rd_req_valid(pe_rd_req_valid[0]),
    .rd_req_ready(pe_rd_req_ready[0]),
    .rd_req_addr(pe_rd_req_addr[7:0]),
    .rd_rsp_valid(pe_rd_rsp_valid[0]),
    .rd_rsp_data(pe_rd_rsp_data[127:0]),
    .res_valid(pe_res_valid[0]),
    .res_drain(pe_res_drain[0]),
    .res_ctx(pe_res_ctx[3:0]),
    .res_src(pe_res_src[3:0]),
    .res_data(pe_res_data[127:0]),
    .fwd_crd_in_valid(pe_fwd_crd_in_valid[0]),
    .fwd_crd_in_src(pe_fwd_crd_in_src[3:0]),
    .drn_crd_in(pe_drn_crd[0]),
    .cfg_sel(pe_cfg_sel[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(pe_cfg_rdata[31:0])
  );

  // PE 1
  vpe_chain_stage u_chain1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .in_valid(chain_valid[1]),
    .in_ready(chain_ready[1]),
    .in_data(chain_data[255:128]),
    .out_valid(chain_valid[2]),
    .out_ready(chain_ready[2]),
    .out_data(chain_data[383:256]),
    .tile_act_valid(pe_act_valid[1]),
    .tile_act_ready(pe_act_ready[1]),
    .tile_act_data(pe_act_data[255:128]),
    .previous_res_valid(pe_res_valid[0]),
    .previous_res_drain(pe_res_drain[0]),
    .previous_res_ctx(pe_res_ctx[3:0]),
    .previous_res_src(pe_res_src[3:0]),
    .previous_res_data(pe_res_data[127:0]),
    .tile_fwd_valid(pe_fwd_valid[1]),
    .tile_fwd_ctx(pe_fwd_ctx[7:4]),
    .tile_fwd_src(pe_fwd_src[7:4]),
    .tile_fwd_data(pe_fwd_data[255:128]),
    .tile_credit_valid(pe_fwd_crd_out_valid[1]),
    .tile_credit_src(pe_fwd_crd_out_src[7:4]),
    .previous_credit_valid(pe_fwd_crd_in_valid[0]),
    .previous_credit_src(pe_fwd_crd_in_src[3:0])
  );

  vpe_bank_feeder u_feeder1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .rd_req_valid(pe_rd_req_valid[1]),
    .rd_req_ready(pe_rd_req_ready[1]),
    .rd_req_addr(pe_rd_req_addr[15:8]),
    .rd_rsp_valid(pe_rd_rsp_valid[1]),
    .rd_rsp_data(pe_rd_rsp_data[255:128]),
    .fill_valid(bank_fill[1]),
    .fill_row(column_row[15:8]),
    .fill_data(column_data[255:128]),
    .fill_written(bank_written[1])
  );

  vpe_tile u_pe1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(),
    .act_in_valid(pe_act_valid[1]),
    .act_in_ready(pe_act_ready[1]),
    .act_in_data(pe_act_data[255:128]),
    .fwd_in_valid(pe_fwd_valid[1]),
    .fwd_in_ctx(pe_fwd_ctx[7:4]),
    .fwd_in_src(pe_fwd_src[7:4]),
    .fwd_in_data(pe_fwd_data[255:128]),
    .fwd_crd_out_valid(pe_fwd_crd_out_valid[1]),
    .fwd_crd_out_src(pe_fwd_crd_out_src[7:4]),
    .rd_req_valid(pe_rd_req_valid[1]),
    .rd_req_ready(pe_rd_req_ready[1]),
    .rd_req_addr(pe_rd_req_addr[15:8]),
    .rd_rsp_valid(pe_rd_rsp_valid[1]),
    .rd_rsp_data(pe_rd_rsp_data[255:128]),
    .res_valid(pe_res_valid[1]),
    .res_drain(pe_res_drain[1]),
    .res_ctx(pe_res_ctx[7:4]),
    .res_src(pe_res_src[7:4]),
    .res_data(pe_res_data[255:128]),
    .fwd_crd_in_valid(pe_fwd_crd_in_valid[1]),
    .fwd_crd_in_src(pe_fwd_crd_in_src[7:4]),
    .drn_crd_in(pe_drn_crd[1]),
    .cfg_sel(pe_cfg_sel[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(pe_cfg_rdata[63:32])
  );

  // PE 2
  vpe_chain_stage u_chain2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .in_valid(chain_valid[2]),
    .in_ready(chain_ready[2]),
    .in_data(chain_data[383:256]),
    .out_valid(chain_valid[3]),
    .out_ready(chain_ready[3]),
    .out_data(chain_data[511:384]),
    .tile_act_valid(pe_act_valid[2]),
    .tile_act_ready(pe_act_ready[2]),
    .tile_act_data(pe_act_data[383:256]),
    .previous_res_valid(pe_res_valid[1]),
    .previous_res_drain(pe_res_drain[1]),
    .previous_res_ctx(pe_res_ctx[7:4]),
    .previous_res_src(pe_res_src[7:4]),
    .previous_res_data(pe_res_data[255:128]),
    .tile_fwd_valid(pe_fwd_valid[2]),
    .tile_fwd_ctx(pe_fwd_ctx[11:8]),
    .tile_fwd_src(pe_fwd_src[11:8]),
    .tile_fwd_data(pe_fwd_data[383:256]),
    .tile_credit_valid(pe_fwd_crd_out_valid[2]),
    .tile_credit_src(pe_fwd_crd_out_src[11:8]),
    .previous_credit_valid(pe_fwd_crd_in_valid[1]),
    .previous_credit_src(pe_fwd_crd_in_src[7:4])
  );

  vpe_bank_feeder u_feeder2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .rd_req_valid(pe_rd_req_valid[2]),
    .rd_req_ready(pe_rd_req_ready[2]),
    .rd_req_addr(pe_rd_req_addr[23:16]),
    .rd_rsp_valid(pe_rd_rsp_valid[2]),
    .rd_rsp_data(pe_rd_rsp_data[383:256]),
    .fill_valid(bank_fill[2]),
    .fill_row(column_row[23:16]),
    .fill_data(column_data[383:256]),
    .fill_written(bank_written[2])
  );

  vpe_tile u_pe2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(),
    .act_in_valid(pe_act_valid[2]),
    .act_in_ready(pe_act_ready[2]),
    .act_in_data(pe_act_data[383:256]),
    .fwd_in_valid(pe_fwd_valid[2]),
    .fwd_in_ctx(pe_fwd_ctx[11:8]),
    .fwd_in_src(pe_fwd_src[11:8]),
    .fwd_in_data(pe_fwd_data[383:256]),
    .fwd_crd_out_valid(pe_fwd_crd_out_valid[2]),
    .fwd_crd_out_src(pe_fwd_crd_out_src[11:8]),
    .rd_req_valid(pe_rd_req_valid[2]),
    .rd_req_ready(pe_rd_req_ready[2]),
    .rd_req_addr(pe_rd_req_addr[23:16]),
    .rd_rsp_valid(pe_rd_rsp_valid[2]),
    .rd_rsp_data(pe_rd_rsp_data[383:256]),
    .res_valid(pe_res_valid[2]),
    .res_drain(pe_res_drain[2]),
    .res_ctx(pe_res_ctx[11:8]),
    .res_src(pe_res_src[11:8]),
    .res_data(pe_res_data[383:256]),
    .fwd_crd_in_valid(pe_fwd_crd_in_valid[2]),
    .fwd_crd_in_src(pe_fwd_crd_in_src[11:8]),
    .drn_crd_in(pe_drn_crd[2]),
    .cfg_sel(pe_cfg_sel[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(pe_cfg_rdata[95:64])
  );

  // PE 3
  vpe_chain_stage u_chain3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .in_valid(chain_valid[3]),
    .in_ready(chain_ready[3]),
    .in_data(chain_data[511:384]),
    .out_valid(chain_valid[4]),
    .out_ready(chain_ready[4]),
    .out_data(chain_data[639:512]),
    .tile_act_valid(pe_act_valid[3]),
    .tile_act_ready(pe_act_ready[3]),
    .tile_act_data(pe_act_data[511:384]),
    .previous_res_valid(pe_res_valid[2]),
    .previous_res_drain(pe_res_drain[2]),
    .previous_res_ctx(pe_res_ctx[11:8]),
    .previous_res_src(pe_res_src[11:8]),
    .previous_res_data(pe_res_data[383:256]),
    .tile_fwd_valid(pe_fwd_valid[3]),
    .tile_fwd_ctx(pe_fwd_ctx[15:12]),
    .tile_fwd_src(pe_fwd_src[15:12]),
    .tile_fwd_data(pe_fwd_data[511:384]),
    .tile_credit_valid(pe_fwd_crd_out_valid[3]),
    .tile_credit_src(pe_fwd_crd_out_src[15:12]),
    .previous_credit_valid(pe_fwd_crd_in_valid[2]),
    .previous_credit_src(pe_fwd_crd_in_src[11:8])
  );

  vpe_bank_feeder u_feeder3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .rd_req_valid(pe_rd_req_valid[3]),
    .rd_req_ready(pe_rd_req_ready[3]),
    .rd_req_addr(pe_rd_req_addr[31:24]),
    .rd_rsp_valid(pe_rd_rsp_valid[3]),
    .rd_rsp_data(pe_rd_rsp_data[511:384]),
    .fill_valid(bank_fill[3]),
    .fill_row(column_row[31:24]),
    .fill_data(column_data[511:384]),
    .fill_written(bank_written[3])
  );

  vpe_tile u_pe3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(),
    .act_in_valid(pe_act_valid[3]),
    .act_in_ready(pe_act_ready[3]),
    .act_in_data(pe_act_data[511:384]),
    .fwd_in_valid(pe_fwd_valid[3]),
    .fwd_in_ctx(pe_fwd_ctx[15:12]),
    .fwd_in_src(pe_fwd_src[15:12]),
    .fwd_in_data(pe_fwd_data[511:384]),
    .fwd_crd_out_valid(pe_fwd_crd_out_valid[3]),
    .fwd_crd_out_src(pe_fwd_crd_out_src[15:12]),
    .rd_req_valid(pe_rd_req_valid[3]),
    .rd_req_ready(pe_rd_req_ready[3]),
    .rd_req_addr(pe_rd_req_addr[31:24]),
    .rd_rsp_valid(pe_rd_rsp_valid[3]),
    .rd_rsp_data(pe_rd_rsp_data[511:384]),
    .res_valid(pe_res_valid[3]),
    .res_drain(pe_res_drain[3]),
    .res_ctx(pe_res_ctx[15:12]),
    .res_src(pe_res_src[15:12]),
    .res_data(pe_res_data[511:384]),
    .fwd_crd_in_valid(pe_fwd_crd_in_valid[3]),
    .fwd_crd_in_src(pe_fwd_crd_in_src[15:12]),
    .drn_crd_in(pe_drn_crd[3]),
    .cfg_sel(pe_cfg_sel[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(pe_cfg_rdata[127:96])
  );

  // PE 4
  vpe_chain_stage u_chain4 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .in_valid(chain_valid[4]),
    .in_ready(chain_ready[4]),
    .in_data(chain_data[639:512]),
    .out_valid(chain_valid[5]),
    .out_ready(chain_ready[5]),
    .out_data(chain_data[767:640]),
    .tile_act_valid(pe_act_valid[4]),
    .tile_act_ready(pe_act_ready[4]),
    .tile_act_data(pe_act_data[639:512]),
    .previous_res_valid(pe_res_valid[3]),
    .previous_res_drain(pe_res_drain[3]),
    .previous_res_ctx(pe_res_ctx[15:12]),
    .previous_res_src(pe_res_src[15:12]),
    .previous_res_data(pe_res_data[511:384]),
    .tile_fwd_valid(pe_fwd_valid[4]),
    .tile_fwd_ctx(pe_fwd_ctx[19:16]),
    .tile_fwd_src(pe_fwd_src[19:16]),
    .tile_fwd_data(pe_fwd_data[639:512]),
    .tile_credit_valid(pe_fwd_crd_out_valid[4]),
    .tile_credit_src(pe_fwd_crd_out_src[19:16]),
    .previous_credit_valid(pe_fwd_crd_in_valid[3]),
    .previous_credit_src(pe_fwd_crd_in_src[15:12])
  );

  vpe_bank_feeder u_feeder4 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .rd_req_valid(pe_rd_req_valid[4]),
    .rd_req_ready(pe_rd_req_ready[4]),
    .rd_req_addr(pe_rd_req_addr[39:32]),
    .rd_rsp_valid(pe_rd_rsp_valid[4]),
    .rd_rsp_data(pe_rd_rsp_data[639:512]),
    .fill_valid(bank_fill[4]),
    .fill_row(column_row[31:24]),
    .fill_data(column_data[511:384]),
    .fill_written(bank_written[4])
  );

  vpe_tile u_pe4 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(),
    .act_in_valid(pe_act_valid[4]),
    .act_in_ready(pe_act_ready[4]),
    .act_in_data(pe_act_data[639:512]),
    .fwd_in_valid(pe_fwd_valid[4]),
    .fwd_in_ctx(pe_fwd_ctx[19:16]),
    .fwd_in_src(pe_fwd_src[19:16]),
    .fwd_in_data(pe_fwd_data[639:512]),
    .fwd_crd_out_valid(pe_fwd_crd_out_valid[4]),
    .fwd_crd_out_src(pe_fwd_crd_out_src[19:16]),
    .rd_req_valid(pe_rd_req_valid[4]),
    .rd_req_ready(pe_rd_req_ready[4]),
    .rd_req_addr(pe_rd_req_addr[39:32]),
    .rd_rsp_valid(pe_rd_rsp_valid[4]),
    .rd_rsp_data(pe_rd_rsp_data[639:512]),
    .res_valid(pe_res_valid[4]),
    .res_drain(pe_res_drain[4]),
    .res_ctx(pe_res_ctx[19:16]),
    .res_src(pe_res_src[19:16]),
    .res_data(pe_res_data[639:512]),
    .fwd_crd_in_valid(pe_fwd_crd_in_valid[4]),
    .fwd_crd_in_src(pe_fwd_crd_in_src[19:16]),
    .drn_crd_in(pe_drn_crd[4]),
    .cfg_sel(pe_cfg_sel[4]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(pe_cfg_rdata[159:128])
  );

  // PE 5
  vpe_chain_stage u_chain5 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .in_valid(chain_valid[5]),
    .in_ready(chain_ready[5]),
    .in_data(chain_data[767:640]),
    .out_valid(chain_valid[6]),
    .out_ready(chain_ready[6]),
    .out_data(chain_data[895:768]),
    .tile_act_valid(pe_act_valid[5]),
    .tile_act_ready(pe_act_ready[5]),
    .tile_act_data(pe_act_data[767:640]),
    .previous_res_valid(pe_res_valid[4]),
    .previous_res_drain(pe_res_drain[4]),
    .previous_res_ctx(pe_res_ctx[19:16]),
    .previous_res_src(pe_res_src[19:16]),
    .previous_res_data(pe_res_data[639:512]),
    .tile_fwd_valid(pe_fwd_valid[5]),
    .tile_fwd_ctx(pe_fwd_ctx[23:20]),
    .tile_fwd_src(pe_fwd_src[23:20]),
    .tile_fwd_data(pe_fwd_data[767:640]),
    .tile_credit_valid(pe_fwd_crd_out_valid[5]),
    .tile_credit_src(pe_fwd_crd_out_src[23:20]),
    .previous_credit_valid(pe_fwd_crd_in_valid[4]),
    .previous_credit_src(pe_fwd_crd_in_src[19:16])
  );

  vpe_bank_feeder u_feeder5 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .rd_req_valid(pe_rd_req_valid[5]),
    .rd_req_ready(pe_rd_req_ready[5]),
    .rd_req_addr(pe_rd_req_addr[47:40]),
    .rd_rsp_valid(pe_rd_rsp_valid[5]),
    .rd_rsp_data(pe_rd_rsp_data[767:640]),
    .fill_valid(bank_fill[5]),
    .fill_row(column_row[23:16]),
    .fill_data(column_data[383:256]),
    .fill_written(bank_written[5])
  );

  vpe_tile u_pe5 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(),
    .act_in_valid(pe_act_valid[5]),
    .act_in_ready(pe_act_ready[5]),
    .act_in_data(pe_act_data[767:640]),
    .fwd_in_valid(pe_fwd_valid[5]),
    .fwd_in_ctx(pe_fwd_ctx[23:20]),
    .fwd_in_src(pe_fwd_src[23:20]),
    .fwd_in_data(pe_fwd_data[767:640]),
    .fwd_crd_out_valid(pe_fwd_crd_out_valid[5]),
    .fwd_crd_out_src(pe_fwd_crd_out_src[23:20]),
    .rd_req_valid(pe_rd_req_valid[5]),
    .rd_req_ready(pe_rd_req_ready[5]),
    .rd_req_addr(pe_rd_req_addr[47:40]),
    .rd_rsp_valid(pe_rd_rsp_valid[5]),
    .rd_rsp_data(pe_rd_rsp_data[767:640]),
    .res_valid(pe_res_valid[5]),
    .res_drain(pe_res_drain[5]),
    .res_ctx(pe_res_ctx[23:20]),
    .res_src(pe_res_src[23:20]),
    .res_data(pe_res_data[767:640]),
    .fwd_crd_in_valid(pe_fwd_crd_in_valid[5]),
    .fwd_crd_in_src(pe_fwd_crd_in_src[23:20]),
    .drn_crd_in(pe_drn_crd[5]),
    .cfg_sel(pe_cfg_sel[5]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(pe_cfg_rdata[191:160])
  );

  // PE 6
  vpe_chain_stage u_chain6 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .in_valid(chain_valid[6]),
    .in_ready(chain_ready[6]),
    .in_data(chain_data[895:768]),
    .out_valid(chain_valid[7]),
    .out_ready(chain_ready[7]),
    .out_data(chain_data[1023:896]),
    .tile_act_valid(pe_act_valid[6]),
    .tile_act_ready(pe_act_ready[6]),
    .tile_act_data(pe_act_data[895:768]),
    .previous_res_valid(pe_res_valid[5]),
    .previous_res_drain(pe_res_drain[5]),
    .previous_res_ctx(pe_res_ctx[23:20]),
    .previous_res_src(pe_res_src[23:20]),
    .previous_res_data(pe_res_data[767:640]),
    .tile_fwd_valid(pe_fwd_valid[6]),
    .tile_fwd_ctx(pe_fwd_ctx[27:24]),
    .tile_fwd_src(pe_fwd_src[27:24]),
    .tile_fwd_data(pe_fwd_data[895:768]),
    .tile_credit_valid(pe_fwd_crd_out_valid[6]),
    .tile_credit_src(pe_fwd_crd_out_src[27:24]),
    .previous_credit_valid(pe_fwd_crd_in_valid[5]),
    .previous_credit_src(pe_fwd_crd_in_src[23:20])
  );

  vpe_bank_feeder u_feeder6 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .rd_req_valid(pe_rd_req_valid[6]),
    .rd_req_ready(pe_rd_req_ready[6]),
    .rd_req_addr(pe_rd_req_addr[55:48]),
    .rd_rsp_valid(pe_rd_rsp_valid[6]),
    .rd_rsp_data(pe_rd_rsp_data[895:768]),
    .fill_valid(bank_fill[6]),
    .fill_row(column_row[15:8]),
    .fill_data(column_data[255:128]),
    .fill_written(bank_written[6])
  );

  vpe_tile u_pe6 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(),
    .act_in_valid(pe_act_valid[6]),
    .act_in_ready(pe_act_ready[6]),
    .act_in_data(pe_act_data[895:768]),
    .fwd_in_valid(pe_fwd_valid[6]),
    .fwd_in_ctx(pe_fwd_ctx[27:24]),
    .fwd_in_src(pe_fwd_src[27:24]),
    .fwd_in_data(pe_fwd_data[895:768]),
    .fwd_crd_out_valid(pe_fwd_crd_out_valid[6]),
    .fwd_crd_out_src(pe_fwd_crd_out_src[27:24]),
    .rd_req_valid(pe_rd_req_valid[6]),
    .rd_req_ready(pe_rd_req_ready[6]),
    .rd_req_addr(pe_rd_req_addr[55:48]),
    .rd_rsp_valid(pe_rd_rsp_valid[6]),
    .rd_rsp_data(pe_rd_rsp_data[895:768]),
    .res_valid(pe_res_valid[6]),
    .res_drain(pe_res_drain[6]),
    .res_ctx(pe_res_ctx[27:24]),
    .res_src(pe_res_src[27:24]),
    .res_data(pe_res_data[895:768]),
    .fwd_crd_in_valid(pe_fwd_crd_in_valid[6]),
    .fwd_crd_in_src(pe_fwd_crd_in_src[27:24]),
    .drn_crd_in(pe_drn_crd[6]),
    .cfg_sel(pe_cfg_sel[6]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(pe_cfg_rdata[223:192])
  );

  // PE 7
  // The last stage has no next stage, so its own output counts as taken.
  vpe_chain_stage u_chain7 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .in_valid(chain_valid[7]),
    .in_ready(chain_ready[7]),
    .in_data(chain_data[1023:896]),
    .out_valid(),
    .out_ready(1'b1),
    .out_data(),
    .tile_act_valid(pe_act_valid[7]),
    .tile_act_ready(pe_act_ready[7]),
    .tile_act_data(pe_act_data[1023:896]),
    .previous_res_valid(pe_res_valid[6]),
    .previous_res_drain(pe_res_drain[6]),
    .previous_res_ctx(pe_res_ctx[27:24]),
    .previous_res_src(pe_res_src[27:24]),
    .previous_res_data(pe_res_data[895:768]),
    .tile_fwd_valid(pe_fwd_valid[7]),
    .tile_fwd_ctx(pe_fwd_ctx[31:28]),
    .tile_fwd_src(pe_fwd_src[31:28]),
    .tile_fwd_data(pe_fwd_data[1023:896]),
    .tile_credit_valid(pe_fwd_crd_out_valid[7]),
    .tile_credit_src(pe_fwd_crd_out_src[31:28]),
    .previous_credit_valid(pe_fwd_crd_in_valid[6]),
    .previous_credit_src(pe_fwd_crd_in_src[27:24])
  );

  vpe_bank_feeder u_feeder7 (
    .clk(clk),
    .rst_n(core_reset_n),
    .rst_early_n(core_reset_early_n),
    .scan_en(scan_en),
    .rd_req_valid(pe_rd_req_valid[7]),
    .rd_req_ready(pe_rd_req_ready[7]),
    .rd_req_addr(pe_rd_req_addr[63:56]),
    .rd_rsp_valid(pe_rd_rsp_valid[7]),
    .rd_rsp_data(pe_rd_rsp_data[1023:896]),
    .fill_valid(bank_fill[7]),
    .fill_row(column_row[7:0]),
    .fill_data(column_data[127:0]),
    .fill_written(bank_written[7])
  );

  vpe_tile u_pe7 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(),
    .act_in_valid(pe_act_valid[7]),
    .act_in_ready(pe_act_ready[7]),
    .act_in_data(pe_act_data[1023:896]),
    .fwd_in_valid(pe_fwd_valid[7]),
    .fwd_in_ctx(pe_fwd_ctx[31:28]),
    .fwd_in_src(pe_fwd_src[31:28]),
    .fwd_in_data(pe_fwd_data[1023:896]),
    .fwd_crd_out_valid(pe_fwd_crd_out_valid[7]),
    .fwd_crd_out_src(pe_fwd_crd_out_src[31:28]),
    .rd_req_valid(pe_rd_req_valid[7]),
    .rd_req_ready(pe_rd_req_ready[7]),
    .rd_req_addr(pe_rd_req_addr[63:56]),
    .rd_rsp_valid(pe_rd_rsp_valid[7]),
    .rd_rsp_data(pe_rd_rsp_data[1023:896]),
    .res_valid(pe_res_valid[7]),
    .res_drain(pe_res_drain[7]),
    .res_ctx(pe_res_ctx[31:28]),
    .res_src(pe_res_src[31:28]),
    .res_data(pe_res_data[1023:896]),
    .fwd_crd_in_valid(pe_fwd_crd_in_valid[7]),
    .fwd_crd_in_src(pe_fwd_crd_in_src[31:28]),
    .drn_crd_in(pe_drn_crd[7]),
    .cfg_sel(pe_cfg_sel[7]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(pe_cfg_rdata[255:224])
  );

endmodule
