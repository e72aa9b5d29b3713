// ----------------------------------------------------------------------------
// llc_bank.v  Cache bank partition, 64 sets of eight ways
// ----------------------------------------------------------------------------

module llc_bank (
  input  wire         clk,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         rst_n,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  input  wire         req_valid,
  input  wire [2:0]   req_op,
  input  wire         req_full,
  input  wire [5:0]   req_set,
  input  wire [24:0]  req_tag,
  output wire         req_ready,

  input  wire         wr_valid,
  input  wire         wr_last,
  input  wire [255:0] wr_data,
  input  wire [1:0]   wr_poison,

  output wire [255:0] rd_data,
  output wire [1:0]   rd_poison,
  output wire         rd_hit,
  output wire         rd_victim,
  output wire         rd_noway,
  output wire [24:0]  rd_tag,

  input  wire [7:0]   cfg_way_disable,
  input  wire         cfg_inject_arm,
  input  wire         cfg_inject_tag,
  input  wire         cfg_inject_double,
  input  wire [2:0]   cfg_inject_word,
  input  wire [6:0]   cfg_inject_bit0,
  input  wire [6:0]   cfg_inject_bit1,

  output wire         err_inject_done,
  output wire [2:0]   err_ce_count,
  output wire [2:0]   err_ue_count,
  output wire [3:0]   err_tag_count,
  output wire         err_valid,
  output wire [1:0]   err_type,
  output wire [5:0]   err_set,
  output wire [2:0]   err_way,
  output wire [2:0]   err_word,
  output wire [7:0]   err_syndrome
);

  // Scan chains are stitched by the flow, and test_mode has no use inside
  // the bank.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] scan_unused = {scan_in, test_mode};
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 16'b0;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  wire         reset;
  wire         sweep_write;
  wire [5:0]   sweep_index;

  wire         lookup_valid;
  wire [5:0]   lookup_set;
  wire         compare_valid;
  wire [5:0]   compare_set;
  wire [24:0]  compare_tag;
  wire         compare_access;
  wire         compare_allocate;
  wire         compare_evict;

  wire         result_hit;
  wire         result_allocate;
  wire         result_noway;
  wire         result_victim;
  wire [2:0]   result_way;
  wire [3:0]   result_poison;
  wire [24:0]  result_victim_tag;
  wire [7:0]   result_fail;
  wire [5:0]   result_set;

  wire         reread_valid;
  wire [5:0]   reread_set;
  wire         write_tag;
  wire         write_data;
  wire         write_update;
  wire         write_invalidate;
  wire         write_dirty;
  wire [5:0]   write_set;
  wire [2:0]   write_way;
  wire [24:0]  write_line_tag;
  wire [3:0]   write_poison;

  wire         read_enable;
  wire [5:0]   read_set;
  wire [2:0]   read_way;
  wire         load_enable;
  wire         load_group;
  wire         beat0_valid;
  wire         beat1_valid;
  wire [1:0]   beat0_poison;
  wire [1:0]   beat1_poison;

  wire [2:0]   read_ce_count;
  wire [2:0]   read_ue_count;
  wire         read_error;
  wire         read_error_ue;
  wire [2:0]   read_error_word;
  wire [7:0]   read_error_syndrome;

  wire         inject_data;
  wire         inject_parity;
  wire         inject_double;
  wire [2:0]   inject_word;
  wire [6:0]   inject_bit0;
  wire [6:0]   inject_bit1;

  wire         tag_enable;
  wire         tag_write_enable;
  wire [5:0]   tag_address;
  wire [255:0] tag_write_data;
  wire [255:0] tag_read_data;

  wire [1:0]   data_enable;
  wire         data_write_enable;
  wire [7:0]   data_address;
  wire [511:0] data_write_data;
  wire [63:0]  check_write_data;
  wire [511:0] group0_data;
  wire [511:0] group1_data;
  wire [63:0]  group0_check;
  wire [63:0]  group1_check;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  llc_bank_ctrl u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .reset               (reset),
    .req_valid           (req_valid),
    .req_op              (req_op),
    .req_full            (req_full),
    .req_set             (req_set),
    .req_tag             (req_tag),
    .req_ready           (req_ready),
    .sweep_write         (sweep_write),
    .sweep_index         (sweep_index),
    .lookup_valid        (lookup_valid),
    .lookup_set          (lookup_set),
    .compare_valid       (compare_valid),
    .compare_set         (compare_set),
    .compare_tag         (compare_tag),
    .compare_access      (compare_access),
    .compare_allocate    (compare_allocate),
    .compare_evict       (compare_evict),
    .result_hit          (result_hit),
    .result_allocate     (result_allocate),
    .result_noway        (result_noway),
    .result_victim       (result_victim),
    .result_way          (result_way),
    .result_poison       (result_poison),
    .result_victim_tag   (result_victim_tag),
    .result_fail         (result_fail),
    .result_set          (result_set),
    .read_enable         (read_enable),
    .read_set            (read_set),
    .read_way            (read_way),
    .load_enable         (load_enable),
    .load_group          (load_group),
    .beat0_valid         (beat0_valid),
    .beat1_valid         (beat1_valid),
    .beat0_poison        (beat0_poison),
    .beat1_poison        (beat1_poison),
    .read_ce_count       (read_ce_count),
    .read_ue_count       (read_ue_count),
    .read_error          (read_error),
    .read_error_ue       (read_error_ue),
    .read_error_word     (read_error_word),
    .read_error_syndrome (read_error_syndrome),
    .reread_valid        (reread_valid),
    .reread_set          (reread_set),
    .write_tag           (write_tag),
    .write_data          (write_data),
    .write_update        (write_update),
    .write_invalidate    (write_invalidate),
    .write_dirty         (write_dirty),
    .write_set           (write_set),
    .write_way           (write_way),
    .write_line_tag      (write_line_tag),
    .cfg_inject_arm      (cfg_inject_arm),
    .cfg_inject_tag      (cfg_inject_tag),
    .cfg_inject_double   (cfg_inject_double),
    .cfg_inject_word     (cfg_inject_word),
    .cfg_inject_bit0     (cfg_inject_bit0),
    .cfg_inject_bit1     (cfg_inject_bit1),
    .inject_data         (inject_data),
    .inject_parity       (inject_parity),
    .inject_double       (inject_double),
    .inject_word         (inject_word),
    .inject_bit0         (inject_bit0),
    .inject_bit1         (inject_bit1),
    .rd_hit              (rd_hit),
    .rd_victim           (rd_victim),
    .rd_noway            (rd_noway),
    .rd_tag              (rd_tag),
    .err_inject_done     (err_inject_done),
    .err_ce_count        (err_ce_count),
    .err_ue_count        (err_ue_count),
    .err_tag_count       (err_tag_count),
    .err_valid           (err_valid),
    .err_type            (err_type),
    .err_set             (err_set),
    .err_way             (err_way),
    .err_word            (err_word),
    .err_syndrome        (err_syndrome)
  );

  llc_bank_tag u_tag (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .cfg_way_disable   (cfg_way_disable),
    .sweep_write       (sweep_write),
    .sweep_index       (sweep_index),
    .lookup_valid      (lookup_valid),
    .lookup_set        (lookup_set),
    .compare_valid     (compare_valid),
    .compare_set       (compare_set),
    .compare_tag       (compare_tag),
    .compare_access    (compare_access),
    .compare_allocate  (compare_allocate),
    .compare_evict     (compare_evict),
    .result_hit        (result_hit),
    .result_allocate   (result_allocate),
    .result_noway      (result_noway),
    .result_victim     (result_victim),
    .result_way        (result_way),
    .result_poison     (result_poison),
    .result_victim_tag (result_victim_tag),
    .result_fail       (result_fail),
    .result_set        (result_set),
    .reread_valid      (reread_valid),
    .reread_set        (reread_set),
    .write_valid       (write_tag),
    .write_update      (write_update),
    .write_invalidate  (write_invalidate),
    .write_dirty       (write_dirty),
    .write_set         (write_set),
    .write_way         (write_way),
    .write_tag         (write_line_tag),
    .write_poison      (write_poison),
    .write_inject      (inject_parity),
    .sram_enable       (tag_enable),
    .sram_write_enable (tag_write_enable),
    .sram_address      (tag_address),
    .sram_write_data   (tag_write_data),
    .sram_read_data    (tag_read_data)
  );

  llc_bank_data u_data (
    .clk               (clk),
    .test_enable       (scan_en),
    .wr_valid          (wr_valid),
    .wr_last           (wr_last),
    .wr_data           (wr_data),
    .wr_poison         (wr_poison),
    .read_enable       (read_enable),
    .read_set          (read_set),
    .read_way          (read_way),
    .write_enable      (write_data),
    .write_set         (write_set),
    .write_way         (write_way),
    .inject_enable     (inject_data),
    .inject_double     (inject_double),
    .inject_word       (inject_word),
    .inject_bit0       (inject_bit0),
    .inject_bit1       (inject_bit1),
    .write_poison      (write_poison),
    .sram_enable       (data_enable),
    .sram_write_enable (data_write_enable),
    .sram_address      (data_address),
    .sram_write_data   (data_write_data),
    .check_write_data  (check_write_data)
  );

  llc_bank_read u_read (
    .clk            (clk),
    .test_enable    (scan_en),
    .group0_data    (group0_data),
    .group1_data    (group1_data),
    .group0_check   (group0_check),
    .group1_check   (group1_check),
    .load_enable    (load_enable),
    .load_group     (load_group),
    .beat0_valid    (beat0_valid),
    .beat1_valid    (beat1_valid),
    .beat0_poison   (beat0_poison),
    .beat1_poison   (beat1_poison),
    .rd_data        (rd_data),
    .rd_poison      (rd_poison),
    .error_ce_count (read_ce_count),
    .error_ue_count (read_ue_count),
    .error_valid    (read_error),
    .error_ue       (read_error_ue),
    .error_word     (read_error_word),
    .error_syndrome (read_error_syndrome)
  );

  // --------------------------------------------------------------------------
  // Tag SRAM
  // --------------------------------------------------------------------------

  llc_sram_64x256 u_tag_sram (
    .clk          (clk),
    .enable       (tag_enable),
    .write_enable (tag_write_enable),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data)
  );

  // --------------------------------------------------------------------------
  // Data group 0 (even ways), chunks 0 to 3 and check bytes
  // --------------------------------------------------------------------------

  llc_sram_256x128 u_data_g0_c0 (
    .clk          (clk),
    .enable       (data_enable[0]),
    .write_enable (data_write_enable),
    .address      (data_address),
    .write_data   (data_write_data[127:0]),
    .read_data    (group0_data[127:0])
  );

  llc_sram_256x128 u_data_g0_c1 (
    .clk          (clk),
    .enable       (data_enable[0]),
    .write_enable (data_write_enable),
    .address      (data_address),
    .write_data   (data_write_data[255:128]),
    .read_data    (group0_data[255:128])
  );

  llc_sram_256x128 u_data_g0_c2 (
    .clk          (clk),
    .enable       (data_enable[0]),
    .write_enable (data_write_enable),
    .address      (data_address),
    .write_data   (data_write_data[383:256]),
    .read_data    (group0_data[383:256])
  );

  llc_sram_256x128 u_data_g0_c3 (
    .clk          (clk),
    .enable       (data_enable[0]),
    .write_enable (data_write_enable),
    .address      (data_address),
    .write_data   (data_write_data[511:384]),
    .read_data    (group0_data[511:384])
  );

  llc_sram_256x64 u_check_g0 (
    .clk          (clk),
    .enable       (data_enable[0]),
    .write_enable (data_write_enable),
    .address      (data_address),
    .write_data   (check_write_data),
    .read_data    (group0_check)
  );

  // --------------------------------------------------------------------------
  // Data group 1 (odd ways), chunks 0 to 3 and check bytes
  // --------------------------------------------------------------------------

  llc_sram_256x128 u_data_g1_c0 (
    .clk          (clk),
    .enable       (data_enable[1]),
    .write_enable (data_write_enable),
    .address      (data_address),
    .write_data   (data_write_data[127:0]),
    .read_data    (group1_data[127:0])
  );

  llc_sram_256x128 u_data_g1_c1 (
    .clk          (clk),
    .enable       (data_enable[1]),
    .write_enable (data_write_enable),
    .address      (data_address),
    .write_data   (data_write_data[255:128]),
    .read_data    (group1_data[255:128])
  );

  llc_sram_256x128 u_data_g1_c2 (
    .clk          (clk),
    .enable       (data_enable[1]),
    .write_enable (data_write_enable),
    .address      (data_address),
    .write_data   (data_write_data[383:256]),
    .read_data    (group1_data[383:256])
  );

  llc_sram_256x128 u_data_g1_c3 (
    .clk          (clk),
    .enable       (data_enable[1]),
    .write_enable (data_write_enable),
    .address      (data_address),
    .write_data   (data_write_data[511:384]),
    .read_data    (group1_data[511:384])
  );

  llc_sram_256x64 u_check_g1 (
    .clk          (clk),
    .enable       (data_enable[1]),
    .write_enable (data_write_enable),
    .address      (data_address),
    .write_data   (check_write_data),
    .read_data    (group1_check)
  );

endmodule
