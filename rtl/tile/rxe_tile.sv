// Counter tile

module rxe_tile #(
  parameter int UNITS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        in_valid,
  input  logic [7:0]  in_byte,
  input  logic [31:0] in_entry,
  input  logic        sw_start,
  input  logic        sw_save,
  input  logic [4:0]  sw_save_slot,
  input  logic        sw_load,
  input  logic        sw_restore,
  input  logic [4:0]  sw_load_slot,
  output logic        bubble_req,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic        exit_valid,
  output logic [31:0] exit_vec
);

  logic                   class_valid;
  logic [UNITS-1:0]       class_word;
  logic [UNITS-1:0]       class_entry;
  logic                   table_request;
  logic                   table_write;
  logic [7:0]             table_address;
  logic                   table_accessed;
  logic [31:0]            table_read_data;
  logic                   unit_write;
  logic [4:0]             unit_index;
  logic [31:0]            write_data;
  logic [UNITS-1:0][5:0]  low_bound;
  logic [UNITS-1:0][6:0]  high_bound;
  logic [UNITS-1:0]       chain;
  logic [UNITS-1:0]       enable;
  logic                   load_first;
  logic                   load_second;
  logic                   restore;
  logic                   switch_running;
  logic [UNITS-1:0]       shift;
  logic [UNITS-1:0]       clear;
  logic [UNITS-1:0]       take_bus;
  logic [UNITS-1:0]       take_own;
  logic [UNITS-1:0]       inject;
  logic [UNITS-1:0][63:0] vector;
  logic [UNITS-1:0][63:0] restore_bus;

  // Chains are stitched after placement
  assign scan_out = '0;

  rxe_tile_cfg #(.UNITS(UNITS)) u_cfg (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata),
    .low_bound       (low_bound),
    .high_bound      (high_bound),
    .chain           (chain),
    .enable          (enable),
    .switch_running  (switch_running),
    .unit_write      (unit_write),
    .unit_index      (unit_index),
    .write_data      (write_data),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_accessed  (table_accessed),
    .table_read_data (table_read_data)
  );

  rxe_unit_regs #(.UNITS(UNITS)) u_unit_regs (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (unit_write),
    .index      (unit_index),
    .write_data (write_data),
    .low_bound  (low_bound),
    .high_bound (high_bound),
    .chain      (chain),
    .enable     (enable)
  );

  rxe_class_table #(.UNITS(UNITS)) u_class_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_byte          (in_byte),
    .in_entry         (in_entry[UNITS-1:0]),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (write_data),
    .bubble_req       (bubble_req),
    .table_accessed   (table_accessed),
    .table_read_data  (table_read_data),
    .class_valid      (class_valid),
    .class_word       (class_word),
    .class_entry      (class_entry)
  );

  rxe_unit_ctrl #(.UNITS(UNITS)) u_unit_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .class_valid (class_valid),
    .class_word  (class_word),
    .class_entry (class_entry),
    .enable      (enable),
    .load_first  (load_first),
    .load_second (load_second),
    .restore     (restore),
    .shift       (shift),
    .clear       (clear),
    .take_bus    (take_bus),
    .take_own    (take_own),
    .inject      (inject)
  );

  rxe_counter_array #(.UNITS(UNITS)) u_array (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .shift       (shift),
    .clear       (clear),
    .take_bus    (take_bus),
    .take_own    (take_own),
    .inject      (inject),
    .chain       (chain),
    .restore_bus (restore_bus),
    .vector      (vector)
  );

  rxe_context_store #(.UNITS(UNITS)) u_context (
    .clk            (clk),
    .rst_n          (rst_n),
    .sw_start       (sw_start),
    .sw_save        (sw_save),
    .sw_save_slot   (sw_save_slot),
    .sw_load        (sw_load),
    .sw_restore     (sw_restore),
    .sw_load_slot   (sw_load_slot),
    .vector         (vector),
    .restore_bus    (restore_bus),
    .load_first     (load_first),
    .load_second    (load_second),
    .restore        (restore),
    .switch_running (switch_running)
  );

  rxe_exit_reg #(.UNITS(UNITS)) u_exit (
    .clk         (clk),
    .rst_n       (rst_n),
    .class_valid (class_valid),
    .vector      (vector),
    .low_bound   (low_bound),
    .high_bound  (high_bound),
    .chain       (chain),
    .exit_valid  (exit_valid),
    .exit_vec    (exit_vec)
  );

endmodule
