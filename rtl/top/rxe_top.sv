// Block top

module rxe_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        nfa0_in_valid,
  output logic        nfa0_in_ready,
  input  logic [15:0] nfa0_flow,
  input  logic [7:0]  nfa0_byte,
  input  logic [31:0] nfa0_entry,
  output logic        nfa0_exit_valid,
  input  logic        nfa0_exit_ready,
  output logic [31:0] nfa0_exit,
  input  logic        nfa1_in_valid,
  output logic        nfa1_in_ready,
  input  logic [15:0] nfa1_flow,
  input  logic [7:0]  nfa1_byte,
  input  logic [31:0] nfa1_entry,
  output logic        nfa1_exit_valid,
  input  logic        nfa1_exit_ready,
  output logic [31:0] nfa1_exit,
  input  logic        nfa2_in_valid,
  output logic        nfa2_in_ready,
  input  logic [15:0] nfa2_flow,
  input  logic [7:0]  nfa2_byte,
  input  logic [31:0] nfa2_entry,
  output logic        nfa2_exit_valid,
  input  logic        nfa2_exit_ready,
  output logic [31:0] nfa2_exit,
  input  logic        nfa3_in_valid,
  output logic        nfa3_in_ready,
  input  logic [15:0] nfa3_flow,
  input  logic [7:0]  nfa3_byte,
  input  logic [31:0] nfa3_entry,
  output logic        nfa3_exit_valid,
  input  logic        nfa3_exit_ready,
  output logic [31:0] nfa3_exit,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [15:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Counter units per tile, the tile's own default
  localparam int UNITS = 32;
  localparam int LANES = 4;

  logic core_rst_n;
  logic preset_n;
  logic core_active;

  // Lane ports
  logic [LANES-1:0]       in_valid;
  logic [LANES-1:0]       in_ready;
  logic [LANES-1:0][15:0] flow;
  logic [LANES-1:0][7:0]  byte_value;
  logic [LANES-1:0][31:0] entry;
  logic [LANES-1:0]       exit_valid;
  logic [LANES-1:0]       exit_ready;
  logic [LANES-1:0][31:0] exit_vector;

  // Lane to tile
  logic [LANES-1:0]       tile_valid;
  logic [LANES-1:0][7:0]  tile_byte;
  logic [LANES-1:0][31:0] tile_entry;
  logic [LANES-1:0]       sw_start;
  logic [LANES-1:0]       sw_save;
  logic [LANES-1:0]       sw_load;
  logic [LANES-1:0]       bubble_req;
  logic [LANES-1:0]       tile_exit_valid;
  logic [LANES-1:0][31:0] tile_exit;
  logic [LANES-1:0]       egress_stall;

  // Switches
  logic [LANES-1:0]       switch_want;
  logic [LANES-1:0]       switch_start;
  logic [LANES-1:0][15:0] resident_tag;
  logic [LANES-1:0]       resident_valid;
  logic [LANES-1:0]       in_switch;
  logic [LANES-1:0]       log_copy;
  logic [LANES-1:0]       log_build;
  logic [LANES-1:0][15:0] run_old_tag;
  logic [LANES-1:0]       run_old_valid;
  logic [LANES-1:0][4:0]  run_old_slot;
  logic [LANES-1:0][15:0] run_bytes;
  logic [LANES-1:0]       restore;
  logic [LANES-1:0][4:0]  slot;
  logic [LANES-1:0][1:0]  kind;

  // Configuration
  logic                   request;
  logic                   request_write;
  logic [13:0]            request_address;
  logic [31:0]            request_data;
  logic                   acknowledge;
  logic [31:0]            response_data;
  logic [2:0]             log_kinds;
  logic [3:0]             log_lanes;
  logic                   pop_start;
  logic                   pop_done;
  logic [31:0]            pop_data;
  logic [31:0]            desc_hi;
  logic [7:0]             desc_count;
  logic [31:0]            drop_count;
  logic                   drop_clear;
  logic                   probe_start;
  logic                   probe_way;
  logic [7:0]             probe_set;
  logic                   probe_done;
  logic [31:0]            probe_data;
  logic                   flush_start;
  logic                   flush_hold;
  logic                   flush_clear;
  logic                   flush_done;
  logic [LANES-1:0]       cfg_req;
  logic                   cfg_write;
  logic [9:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [LANES-1:0]       cfg_done;
  logic [LANES-1:0][31:0] cfg_rdata;

  // Scan chains 0 to 7 between the tiles
  logic [LANES:0][7:0]    scan_chain;

  // Resets
  // The core reset asserts at once and releases on clk. The APB side has its
  // own reset.
  rxe_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  rxe_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (preset_n)
  );

  // The APB flops read the core's state as data, so it reaches them through
  // a plain synchronizer, which changes only on pclk edges either way. It
  // has no reset of its own, so that the first access after presetn finds
  // the core's true state.
  rxe_sync2 u_core_reset_seen (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_active)
  );

  // Gather the lane ports
  assign in_valid[0]    = nfa0_in_valid;
  assign flow[0]        = nfa0_flow;
  assign byte_value[0]  = nfa0_byte;
  assign entry[0]       = nfa0_entry;
  assign exit_ready[0]  = nfa0_exit_ready;
  assign nfa0_in_ready   = in_ready[0];
  assign nfa0_exit_valid = exit_valid[0];
  assign nfa0_exit       = exit_vector[0];

  assign in_valid[1]    = nfa1_in_valid;
  assign flow[1]        = nfa1_flow;
  assign byte_value[1]  = nfa1_byte;
  assign entry[1]       = nfa1_entry;
  assign exit_ready[1]  = nfa1_exit_ready;
  assign nfa1_in_ready   = in_ready[1];
  assign nfa1_exit_valid = exit_valid[1];
  assign nfa1_exit       = exit_vector[1];

  assign in_valid[2]    = nfa2_in_valid;
  assign flow[2]        = nfa2_flow;
  assign byte_value[2]  = nfa2_byte;
  assign entry[2]       = nfa2_entry;
  assign exit_ready[2]  = nfa2_exit_ready;
  assign nfa2_in_ready   = in_ready[2];
  assign nfa2_exit_valid = exit_valid[2];
  assign nfa2_exit       = exit_vector[2];

  assign in_valid[3]    = nfa3_in_valid;
  assign flow[3]        = nfa3_flow;
  assign byte_value[3]  = nfa3_byte;
  assign entry[3]       = nfa3_entry;
  assign exit_ready[3]  = nfa3_exit_ready;
  assign nfa3_in_ready   = in_ready[3];
  assign nfa3_exit_valid = exit_valid[3];
  assign nfa3_exit       = exit_vector[3];

  rxe_lane_ingress u_ingress0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (rst_n),
    .in_valid       (in_valid[0]),
    .in_ready       (in_ready[0]),
    .flow           (flow[0]),
    .byte_value     (byte_value[0]),
    .entry          (entry[0]),
    .switch_want    (switch_want[0]),
    .switch_start   (switch_start[0]),
    .bubble_req     (bubble_req[0]),
    .egress_stall   (egress_stall[0]),
    .flush_hold     (flush_hold),
    .flush_clear    (flush_clear),
    .resident_slot  (slot[0]),
    .tile_valid     (tile_valid[0]),
    .tile_byte      (tile_byte[0]),
    .tile_entry     (tile_entry[0]),
    .sw_start       (sw_start[0]),
    .sw_save        (sw_save[0]),
    .sw_load        (sw_load[0]),
    .log_copy       (log_copy[0]),
    .log_build      (log_build[0]),
    .resident_tag   (resident_tag[0]),
    .resident_valid (resident_valid[0]),
    .in_switch      (in_switch[0]),
    .run_old_tag    (run_old_tag[0]),
    .run_old_valid  (run_old_valid[0]),
    .run_old_slot   (run_old_slot[0]),
    .run_bytes      (run_bytes[0])
  );

  rxe_lane_ingress u_ingress1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (rst_n),
    .in_valid       (in_valid[1]),
    .in_ready       (in_ready[1]),
    .flow           (flow[1]),
    .byte_value     (byte_value[1]),
    .entry          (entry[1]),
    .switch_want    (switch_want[1]),
    .switch_start   (switch_start[1]),
    .bubble_req     (bubble_req[1]),
    .egress_stall   (egress_stall[1]),
    .flush_hold     (flush_hold),
    .flush_clear    (flush_clear),
    .resident_slot  (slot[1]),
    .tile_valid     (tile_valid[1]),
    .tile_byte      (tile_byte[1]),
    .tile_entry     (tile_entry[1]),
    .sw_start       (sw_start[1]),
    .sw_save        (sw_save[1]),
    .sw_load        (sw_load[1]),
    .log_copy       (log_copy[1]),
    .log_build      (log_build[1]),
    .resident_tag   (resident_tag[1]),
    .resident_valid (resident_valid[1]),
    .in_switch      (in_switch[1]),
    .run_old_tag    (run_old_tag[1]),
    .run_old_valid  (run_old_valid[1]),
    .run_old_slot   (run_old_slot[1]),
    .run_bytes      (run_bytes[1])
  );

  rxe_lane_ingress u_ingress2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (rst_n),
    .in_valid       (in_valid[2]),
    .in_ready       (in_ready[2]),
    .flow           (flow[2]),
    .byte_value     (byte_value[2]),
    .entry          (entry[2]),
    .switch_want    (switch_want[2]),
    .switch_start   (switch_start[2]),
    .bubble_req     (bubble_req[2]),
    .egress_stall   (egress_stall[2]),
    .flush_hold     (flush_hold),
    .flush_clear    (flush_clear),
    .resident_slot  (slot[2]),
    .tile_valid     (tile_valid[2]),
    .tile_byte      (tile_byte[2]),
    .tile_entry     (tile_entry[2]),
    .sw_start       (sw_start[2]),
    .sw_save        (sw_save[2]),
    .sw_load        (sw_load[2]),
    .log_copy       (log_copy[2]),
    .log_build      (log_build[2]),
    .resident_tag   (resident_tag[2]),
    .resident_valid (resident_valid[2]),
    .in_switch      (in_switch[2]),
    .run_old_tag    (run_old_tag[2]),
    .run_old_valid  (run_old_valid[2]),
    .run_old_slot   (run_old_slot[2]),
    .run_bytes      (run_bytes[2])
  );

  rxe_lane_ingress u_ingress3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (rst_n),
    .in_valid       (in_valid[3]),
    .in_ready       (in_ready[3]),
    .flow           (flow[3]),
    .byte_value     (byte_value[3]),
    .entry          (entry[3]),
    .switch_want    (switch_want[3]),
    .switch_start   (switch_start[3]),
    .bubble_req     (bubble_req[3]),
    .egress_stall   (egress_stall[3]),
    .flush_hold     (flush_hold),
    .flush_clear    (flush_clear),
    .resident_slot  (slot[3]),
    .tile_valid     (tile_valid[3]),
    .tile_byte      (tile_byte[3]),
    .tile_entry     (tile_entry[3]),
    .sw_start       (sw_start[3]),
    .sw_save        (sw_save[3]),
    .sw_load        (sw_load[3]),
    .log_copy       (log_copy[3]),
    .log_build      (log_build[3]),
    .resident_tag   (resident_tag[3]),
    .resident_valid (resident_valid[3]),
    .in_switch      (in_switch[3]),
    .run_old_tag    (run_old_tag[3]),
    .run_old_valid  (run_old_valid[3]),
    .run_old_slot   (run_old_slot[3]),
    .run_bytes      (run_bytes[3])
  );

  rxe_dispatcher u_dispatcher (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .switch_want   (switch_want),
    .switch_start  (switch_start),
    .port_flow     (flow),
    .resident_tag  (resident_tag),
    .leaving_valid (run_old_valid),
    .restore       (restore),
    .slot          (slot),
    .kind          (kind),
    .probe_start   (probe_start),
    .probe_way     (probe_way),
    .probe_set     (probe_set),
    .probe_done    (probe_done),
    .probe_data    (probe_data),
    .flush_start     (flush_start),
    .lanes_switching (|in_switch),
    .flush_hold      (flush_hold),
    .flush_clear     (flush_clear),
    .flush_done      (flush_done)
  );

  // Tiles, with scan chain k running through chain k of tiles 0 to 3
  assign scan_chain[0] = scan_in[7:0];

  rxe_tile u_tile0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1]),
    .in_valid     (tile_valid[0]),
    .in_byte      (tile_byte[0]),
    .in_entry     (tile_entry[0]),
    .sw_start     (sw_start[0]),
    .sw_save      (sw_save[0]),
    .sw_save_slot (slot[0]),
    .sw_load      (sw_load[0]),
    .sw_restore   (restore[0]),
    .sw_load_slot (slot[0]),
    .bubble_req   (bubble_req[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .exit_valid   (tile_exit_valid[0]),
    .exit_vec     (tile_exit[0])
  );

  rxe_tile u_tile1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2]),
    .in_valid     (tile_valid[1]),
    .in_byte      (tile_byte[1]),
    .in_entry     (tile_entry[1]),
    .sw_start     (sw_start[1]),
    .sw_save      (sw_save[1]),
    .sw_save_slot (slot[1]),
    .sw_load      (sw_load[1]),
    .sw_restore   (restore[1]),
    .sw_load_slot (slot[1]),
    .bubble_req   (bubble_req[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .exit_valid   (tile_exit_valid[1]),
    .exit_vec     (tile_exit[1])
  );

  rxe_tile u_tile2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_chain[3]),
    .in_valid     (tile_valid[2]),
    .in_byte      (tile_byte[2]),
    .in_entry     (tile_entry[2]),
    .sw_start     (sw_start[2]),
    .sw_save      (sw_save[2]),
    .sw_save_slot (slot[2]),
    .sw_load      (sw_load[2]),
    .sw_restore   (restore[2]),
    .sw_load_slot (slot[2]),
    .bubble_req   (bubble_req[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .exit_valid   (tile_exit_valid[2]),
    .exit_vec     (tile_exit[2])
  );

  rxe_tile u_tile3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[3]),
    .scan_out     (scan_chain[4]),
    .in_valid     (tile_valid[3]),
    .in_byte      (tile_byte[3]),
    .in_entry     (tile_entry[3]),
    .sw_start     (sw_start[3]),
    .sw_save      (sw_save[3]),
    .sw_save_slot (slot[3]),
    .sw_load      (sw_load[3]),
    .sw_restore   (restore[3]),
    .sw_load_slot (slot[3]),
    .bubble_req   (bubble_req[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .exit_valid   (tile_exit_valid[3]),
    .exit_vec     (tile_exit[3])
  );

  // The layout flow stitches the top's clk flops in behind the tiles and builds the pclk chain
  assign scan_out[7:0] = scan_chain[LANES];
  assign scan_out[8]   = 1'b0;

  rxe_egress u_egress0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tile_valid  (tile_exit_valid[0]),
    .tile_exit   (tile_exit[0]),
    .exit_valid  (exit_valid[0]),
    .exit_ready  (exit_ready[0]),
    .exit_vector (exit_vector[0]),
    .stall       (egress_stall[0])
  );

  rxe_egress u_egress1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tile_valid  (tile_exit_valid[1]),
    .tile_exit   (tile_exit[1]),
    .exit_valid  (exit_valid[1]),
    .exit_ready  (exit_ready[1]),
    .exit_vector (exit_vector[1]),
    .stall       (egress_stall[1])
  );

  rxe_egress u_egress2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tile_valid  (tile_exit_valid[2]),
    .tile_exit   (tile_exit[2]),
    .exit_valid  (exit_valid[2]),
    .exit_ready  (exit_ready[2]),
    .exit_vector (exit_vector[2]),
    .stall       (egress_stall[2])
  );

  rxe_egress u_egress3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tile_valid  (tile_exit_valid[3]),
    .tile_exit   (tile_exit[3]),
    .exit_valid  (exit_valid[3]),
    .exit_ready  (exit_ready[3]),
    .exit_vector (exit_vector[3]),
    .stall       (egress_stall[3])
  );

  rxe_desc_queue u_desc_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .log_kinds   (log_kinds),
    .log_lanes   (log_lanes),
    .log_copy    (log_copy),
    .log_build   (log_build),
    .new_tag     (resident_tag),
    .old_tag     (run_old_tag),
    .old_valid   (run_old_valid),
    .old_slot    (run_old_slot),
    .run_bytes   (run_bytes),
    .kind        (kind),
    .new_slot    (slot),
    .exit_valid  (tile_exit_valid),
    .exit_vector (tile_exit),
    .pop_start   (pop_start),
    .pop_done    (pop_done),
    .pop_data    (pop_data),
    .desc_hi     (desc_hi),
    .desc_count  (desc_count),
    .drop_count  (drop_count),
    .drop_clear  (drop_clear)
  );

  rxe_apb_slave u_apb (
    .pclk            (pclk),
    .preset_n        (preset_n),
    .core_active     (core_active),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data)
  );

  rxe_cfg_router #(
    .UNITS (UNITS)
  ) u_cfg (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .log_kinds       (log_kinds),
    .log_lanes       (log_lanes),
    .resident_valid  (resident_valid),
    .in_switch       (in_switch),
    .pop_start       (pop_start),
    .pop_done        (pop_done),
    .pop_data        (pop_data),
    .desc_hi         (desc_hi),
    .desc_count      (desc_count),
    .drop_count      (drop_count),
    .drop_clear      (drop_clear),
    .probe_start     (probe_start),
    .probe_way       (probe_way),
    .probe_set       (probe_set),
    .probe_done      (probe_done),
    .probe_data      (probe_data),
    .flush_start     (flush_start),
    .flush_done      (flush_done),
    .tile_req        (cfg_req),
    .tile_write      (cfg_write),
    .tile_addr       (cfg_addr),
    .tile_wdata      (cfg_wdata),
    .tile_done       (cfg_done),
    .tile_rdata      (cfg_rdata)
  );

endmodule
