// Kanyemba-CFU top level

module kanyemba_cfu (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_clk,
    input  wire         cfg_rst_n,
    input  wire         scan_enable,
    input  wire         test_mode,
    input  wire [18:0]  scan_in,
    output wire [18:0]  scan_out,
    input  wire [7:0]   map_valid,
    input  wire [39:0]  map_rd,
    input  wire [39:0]  map_rs1,
    input  wire [39:0]  map_rs2,
    input  wire [7:0]   map_use_rs1,
    input  wire [7:0]   map_use_rs2,
    input  wire [7:0]   map_write,
    input  wire [31:0]  map_class,
    input  wire [7:0]   map_branch,
    input  wire [7:0]   map_trap,
    input  wire [255:0] map_imm,
    output wire [7:0]   dsp_valid,
    output wire [39:0]  dsp_rd,
    output wire [39:0]  dsp_rs1,
    output wire [39:0]  dsp_rs2,
    output wire [7:0]   dsp_use_rs1,
    output wire [7:0]   dsp_use_rs2,
    output wire [7:0]   dsp_write,
    output wire [31:0]  dsp_class,
    output wire [7:0]   dsp_branch,
    output wire [7:0]   dsp_trap,
    output wire [255:0] dsp_imm,
    output wire [7:0]   dsp_folded,
    output wire [255:0] dsp_value,
    output wire [7:0]   dsp_materialize,
    input  wire [7:0]   rob_retire_valid,
    input  wire [39:0]  rob_retire_rd,
    input  wire [7:0]   rob_retire_known,
    input  wire [255:0] rob_retire_value,
    input  wire         rob_recover,
    input  wire         csr_req,
    input  wire         csr_write,
    input  wire [3:0]   csr_addr,
    input  wire [31:0]  csr_wdata,
    output wire         csr_ack,
    output wire [31:0]  csr_rdata
);

    wire [7:0]   tile_rst_n;
    wire         west_rst_n;
    wire         east_rst_n;
    wire         south_rst_n;
    wire         register_rst_n;
    wire         port_core_rst_n;
    wire         port_cfg_rst_n;

    wire [7:0]   grp_valid;
    wire [39:0]  grp_rd;
    wire [39:0]  grp_rs1;
    wire [39:0]  grp_rs2;
    wire [7:0]   grp_use_rs1;
    wire [7:0]   grp_use_rs2;
    wire [7:0]   grp_write;
    wire [31:0]  grp_class;
    wire [3:0]   west_branch;
    wire [3:0]   west_trap;
    wire [127:0] west_imm;

    // Group copy for the east column, which holds the odd slots
    wire [7:0]   east_valid;
    wire [39:0]  east_rd;
    wire [39:0]  east_rs1;
    wire [39:0]  east_rs2;
    wire [7:0]   east_use_rs1;
    wire [7:0]   east_use_rs2;
    wire [7:0]   east_write;
    wire [31:0]  east_class;
    wire [3:0]   east_branch;
    wire [3:0]   east_trap;
    wire [127:0] east_imm;

    wire [3:0]   fold_enable_low;
    wire [3:0]   fold_enable_high;
    wire         flush;
    wire         restore_valid;
    wire [1:0]   restore_row;
    wire [7:0]   restore_known;
    wire [255:0] restore_value;

    wire [263:0] n0_lanes;
    wire [263:0] n1_lanes;
    wire [263:0] n2_lanes;
    wire [263:0] n3_lanes;

    wire [7:0]   slot_valid;
    wire [7:0]   slot_folded;
    wire [255:0] slot_value;
    wire [39:0]  slot_rd;
    wire [39:0]  slot_rs1;
    wire [39:0]  slot_rs2;
    wire [7:0]   slot_use_rs1;
    wire [7:0]   slot_use_rs2;
    wire [7:0]   slot_write;
    wire [31:0]  slot_class;
    wire [7:0]   slot_branch;
    wire [7:0]   slot_trap;
    wire [255:0] slot_imm;

    wire [7:0]   fold_events;
    wire [7:0]   clear_events;

    wire         access_valid;
    wire         access_write;
    wire [3:0]   access_addr;
    wire [31:0]  access_wdata;
    wire [31:0]  read_value;

    // Synchronize and distribute the resets
    cfu_reset_distribution u_reset_distribution (
        .clk             (clk),
        .cfg_clk         (cfg_clk),
        .rst_n           (rst_n),
        .cfg_rst_n       (cfg_rst_n),
        .test_mode       (test_mode),
        .tile_rst_n      (tile_rst_n),
        .west_rst_n      (west_rst_n),
        .east_rst_n      (east_rst_n),
        .south_rst_n     (south_rst_n),
        .register_rst_n  (register_rst_n),
        .port_core_rst_n (port_core_rst_n),
        .port_cfg_rst_n  (port_cfg_rst_n)
    );

    // West input register and its east copy
    cfu_group_input u_group_input (
        .clk          (clk),
        .rst_n        (west_rst_n),
        .map_valid    (map_valid),
        .map_rd       (map_rd),
        .map_rs1      (map_rs1),
        .map_rs2      (map_rs2),
        .map_use_rs1  (map_use_rs1),
        .map_use_rs2  (map_use_rs2),
        .map_write    (map_write),
        .map_class    (map_class),
        .map_branch   (map_branch),
        .map_trap     (map_trap),
        .map_imm      (map_imm),
        .grp_valid    (grp_valid),
        .grp_rd       (grp_rd),
        .grp_rs1      (grp_rs1),
        .grp_rs2      (grp_rs2),
        .grp_use_rs1  (grp_use_rs1),
        .grp_use_rs2  (grp_use_rs2),
        .grp_write    (grp_write),
        .grp_class    (grp_class),
        .west_branch  (west_branch),
        .west_trap    (west_trap),
        .west_imm     (west_imm),
        .east_valid   (east_valid),
        .east_rd      (east_rd),
        .east_rs1     (east_rs1),
        .east_rs2     (east_rs2),
        .east_use_rs1 (east_use_rs1),
        .east_use_rs2 (east_use_rs2),
        .east_write   (east_write),
        .east_class   (east_class),
        .east_branch  (east_branch),
        .east_trap    (east_trap),
        .east_imm     (east_imm)
    );

    // Slot tile 0
    cfu_tile u_tile_0 (
        .clk           (clk),
        .rst_n         (tile_rst_n[0]),
        .slot_id       (3'd0),
        .scan_enable   (scan_enable),
        .scan_in       (scan_in[1:0]),
        .scan_out      (scan_out[1:0]),
        .fold_enable   (fold_enable_low),
        .grp_valid     (grp_valid),
        .grp_rd        (grp_rd),
        .grp_rs1       (grp_rs1),
        .grp_rs2       (grp_rs2),
        .grp_use_rs1   (grp_use_rs1),
        .grp_use_rs2   (grp_use_rs2),
        .grp_write     (grp_write),
        .grp_class     (grp_class),
        .slot_imm      (west_imm[31:0]),
        .slot_branch   (west_branch[0]),
        .slot_trap     (west_trap[0]),
        .flush         (flush),
        .restore_valid (restore_valid),
        .restore_row   (restore_row),
        .restore_known (restore_known[0]),
        .restore_value (restore_value[31:0]),
        .n0_out        (n0_lanes[32:0]),
        .n1_out        (n1_lanes[32:0]),
        .n2_out        (n2_lanes[32:0]),
        .n3_out        (n3_lanes[32:0]),
        .n0_in         (n0_lanes),
        .n1_in         (n1_lanes),
        .n2_in         (n2_lanes),
        .n3_in         (n3_lanes),
        .out_valid     (slot_valid[0]),
        .out_folded    (slot_folded[0]),
        .out_value     (slot_value[31:0]),
        .out_rd        (slot_rd[4:0]),
        .out_rs1       (slot_rs1[4:0]),
        .out_rs2       (slot_rs2[4:0]),
        .out_use_rs1   (slot_use_rs1[0]),
        .out_use_rs2   (slot_use_rs2[0]),
        .out_write     (slot_write[0]),
        .out_class     (slot_class[3:0]),
        .out_branch    (slot_branch[0]),
        .out_trap      (slot_trap[0]),
        .out_imm       (slot_imm[31:0])
    );

    // Slot tile 1
    cfu_tile u_tile_1 (
        .clk           (clk),
        .rst_n         (tile_rst_n[1]),
        .slot_id       (3'd1),
        .scan_enable   (scan_enable),
        .scan_in       (scan_in[3:2]),
        .scan_out      (scan_out[3:2]),
        .fold_enable   (fold_enable_low),
        .grp_valid     (east_valid),
        .grp_rd        (east_rd),
        .grp_rs1       (east_rs1),
        .grp_rs2       (east_rs2),
        .grp_use_rs1   (east_use_rs1),
        .grp_use_rs2   (east_use_rs2),
        .grp_write     (east_write),
        .grp_class     (east_class),
        .slot_imm      (east_imm[31:0]),
        .slot_branch   (east_branch[0]),
        .slot_trap     (east_trap[0]),
        .flush         (flush),
        .restore_valid (restore_valid),
        .restore_row   (restore_row),
        .restore_known (restore_known[1]),
        .restore_value (restore_value[63:32]),
        .n0_out        (n0_lanes[65:33]),
        .n1_out        (n1_lanes[65:33]),
        .n2_out        (n2_lanes[65:33]),
        .n3_out        (n3_lanes[65:33]),
        .n0_in         (n0_lanes),
        .n1_in         (n1_lanes),
        .n2_in         (n2_lanes),
        .n3_in         (n3_lanes),
        .out_valid     (slot_valid[1]),
        .out_folded    (slot_folded[1]),
        .out_value     (slot_value[63:32]),
        .out_rd        (slot_rd[9:5]),
        .out_rs1       (slot_rs1[9:5]),
        .out_rs2       (slot_rs2[9:5]),
        .out_use_rs1   (slot_use_rs1[1]),
        .out_use_rs2   (slot_use_rs2[1]),
        .out_write     (slot_write[1]),
        .out_class     (slot_class[7:4]),
        .out_branch    (slot_branch[1]),
        .out_trap      (slot_trap[1]),
        .out_imm       (slot_imm[63:32])
    );

    // Slot tile 2
    cfu_tile u_tile_2 (
        .clk           (clk),
        .rst_n         (tile_rst_n[2]),
        .slot_id       (3'd2),
        .scan_enable   (scan_enable),
        .scan_in       (scan_in[5:4]),
        .scan_out      (scan_out[5:4]),
        .fold_enable   (fold_enable_low),
        .grp_valid     (grp_valid),
        .grp_rd        (grp_rd),
        .grp_rs1       (grp_rs1),
        .grp_rs2       (grp_rs2),
        .grp_use_rs1   (grp_use_rs1),
        .grp_use_rs2   (grp_use_rs2),
        .grp_write     (grp_write),
        .grp_class     (grp_class),
        .slot_imm      (west_imm[63:32]),
        .slot_branch   (west_branch[1]),
        .slot_trap     (west_trap[1]),
        .flush         (flush),
        .restore_valid (restore_valid),
        .restore_row   (restore_row),
        .restore_known (restore_known[2]),
        .restore_value (restore_value[95:64]),
        .n0_out        (n0_lanes[98:66]),
        .n1_out        (n1_lanes[98:66]),
        .n2_out        (n2_lanes[98:66]),
        .n3_out        (n3_lanes[98:66]),
        .n0_in         (n0_lanes),
        .n1_in         (n1_lanes),
        .n2_in         (n2_lanes),
        .n3_in         (n3_lanes),
        .out_valid     (slot_valid[2]),
        .out_folded    (slot_folded[2]),
        .out_value     (slot_value[95:64]),
        .out_rd        (slot_rd[14:10]),
        .out_rs1       (slot_rs1[14:10]),
        .out_rs2       (slot_rs2[14:10]),
        .out_use_rs1   (slot_use_rs1[2]),
        .out_use_rs2   (slot_use_rs2[2]),
        .out_write     (slot_write[2]),
        .out_class     (slot_class[11:8]),
        .out_branch    (slot_branch[2]),
        .out_trap      (slot_trap[2]),
        .out_imm       (slot_imm[95:64])
    );

    // Slot tile 3
    cfu_tile u_tile_3 (
        .clk           (clk),
        .rst_n         (tile_rst_n[3]),
        .slot_id       (3'd3),
        .scan_enable   (scan_enable),
        .scan_in       (scan_in[7:6]),
        .scan_out      (scan_out[7:6]),
        .fold_enable   (fold_enable_low),
        .grp_valid     (east_valid),
        .grp_rd        (east_rd),
        .grp_rs1       (east_rs1),
        .grp_rs2       (east_rs2),
        .grp_use_rs1   (east_use_rs1),
        .grp_use_rs2   (east_use_rs2),
        .grp_write     (east_write),
        .grp_class     (east_class),
        .slot_imm      (east_imm[63:32]),
        .slot_branch   (east_branch[1]),
        .slot_trap     (east_trap[1]),
        .flush         (flush),
        .restore_valid (restore_valid),
        .restore_row   (restore_row),
        .restore_known (restore_known[3]),
        .restore_value (restore_value[127:96]),
        .n0_out        (n0_lanes[131:99]),
        .n1_out        (n1_lanes[131:99]),
        .n2_out        (n2_lanes[131:99]),
        .n3_out        (n3_lanes[131:99]),
        .n0_in         (n0_lanes),
        .n1_in         (n1_lanes),
        .n2_in         (n2_lanes),
        .n3_in         (n3_lanes),
        .out_valid     (slot_valid[3]),
        .out_folded    (slot_folded[3]),
        .out_value     (slot_value[127:96]),
        .out_rd        (slot_rd[19:15]),
        .out_rs1       (slot_rs1[19:15]),
        .out_rs2       (slot_rs2[19:15]),
        .out_use_rs1   (slot_use_rs1[3]),
        .out_use_rs2   (slot_use_rs2[3]),
        .out_write     (slot_write[3]),
        .out_class     (slot_class[15:12]),
        .out_branch    (slot_branch[3]),
        .out_trap      (slot_trap[3]),
        .out_imm       (slot_imm[127:96])
    );

    // Slot tile 4
    cfu_tile u_tile_4 (
        .clk           (clk),
        .rst_n         (tile_rst_n[4]),
        .slot_id       (3'd4),
        .scan_enable   (scan_enable),
        .scan_in       (scan_in[9:8]),
        .scan_out      (scan_out[9:8]),
        .fold_enable   (fold_enable_high),
        .grp_valid     (grp_valid),
        .grp_rd        (grp_rd),
        .grp_rs1       (grp_rs1),
        .grp_rs2       (grp_rs2),
        .grp_use_rs1   (grp_use_rs1),
        .grp_use_rs2   (grp_use_rs2),
        .grp_write     (grp_write),
        .grp_class     (grp_class),
        .slot_imm      (west_imm[95:64]),
        .slot_branch   (west_branch[2]),
        .slot_trap     (west_trap[2]),
        .flush         (flush),
        .restore_valid (restore_valid),
        .restore_row   (restore_row),
        .restore_known (restore_known[4]),
        .restore_value (restore_value[159:128]),
        .n0_out        (n0_lanes[164:132]),
        .n1_out        (n1_lanes[164:132]),
        .n2_out        (n2_lanes[164:132]),
        .n3_out        (n3_lanes[164:132]),
        .n0_in         (n0_lanes),
        .n1_in         (n1_lanes),
        .n2_in         (n2_lanes),
        .n3_in         (n3_lanes),
        .out_valid     (slot_valid[4]),
        .out_folded    (slot_folded[4]),
        .out_value     (slot_value[159:128]),
        .out_rd        (slot_rd[24:20]),
        .out_rs1       (slot_rs1[24:20]),
        .out_rs2       (slot_rs2[24:20]),
        .out_use_rs1   (slot_use_rs1[4]),
        .out_use_rs2   (slot_use_rs2[4]),
        .out_write     (slot_write[4]),
        .out_class     (slot_class[19:16]),
        .out_branch    (slot_branch[4]),
        .out_trap      (slot_trap[4]),
        .out_imm       (slot_imm[159:128])
    );

    // Slot tile 5
    cfu_tile u_tile_5 (
        .clk           (clk),
        .rst_n         (tile_rst_n[5]),
        .slot_id       (3'd5),
        .scan_enable   (scan_enable),
        .scan_in       (scan_in[11:10]),
        .scan_out      (scan_out[11:10]),
        .fold_enable   (fold_enable_high),
        .grp_valid     (east_valid),
        .grp_rd        (east_rd),
        .grp_rs1       (east_rs1),
        .grp_rs2       (east_rs2),
        .grp_use_rs1   (east_use_rs1),
        .grp_use_rs2   (east_use_rs2),
        .grp_write     (east_write),
        .grp_class     (east_class),
        .slot_imm      (east_imm[95:64]),
        .slot_branch   (east_branch[2]),
        .slot_trap     (east_trap[2]),
        .flush         (flush),
        .restore_valid (restore_valid),
        .restore_row   (restore_row),
        .restore_known (restore_known[5]),
        .restore_value (restore_value[191:160]),
        .n0_out        (n0_lanes[197:165]),
        .n1_out        (n1_lanes[197:165]),
        .n2_out        (n2_lanes[197:165]),
        .n3_out        (n3_lanes[197:165]),
        .n0_in         (n0_lanes),
        .n1_in         (n1_lanes),
        .n2_in         (n2_lanes),
        .n3_in         (n3_lanes),
        .out_valid     (slot_valid[5]),
        .out_folded    (slot_folded[5]),
        .out_value     (slot_value[191:160]),
        .out_rd        (slot_rd[29:25]),
        .out_rs1       (slot_rs1[29:25]),
        .out_rs2       (slot_rs2[29:25]),
        .out_use_rs1   (slot_use_rs1[5]),
        .out_use_rs2   (slot_use_rs2[5]),
        .out_write     (slot_write[5]),
        .out_class     (slot_class[23:20]),
        .out_branch    (slot_branch[5]),
        .out_trap      (slot_trap[5]),
        .out_imm       (slot_imm[191:160])
    );

    // Slot tile 6
    cfu_tile u_tile_6 (
        .clk           (clk),
        .rst_n         (tile_rst_n[6]),
        .slot_id       (3'd6),
        .scan_enable   (scan_enable),
        .scan_in       (scan_in[13:12]),
        .scan_out      (scan_out[13:12]),
        .fold_enable   (fold_enable_high),
        .grp_valid     (grp_valid),
        .grp_rd        (grp_rd),
        .grp_rs1       (grp_rs1),
        .grp_rs2       (grp_rs2),
        .grp_use_rs1   (grp_use_rs1),
        .grp_use_rs2   (grp_use_rs2),
        .grp_write     (grp_write),
        .grp_class     (grp_class),
        .slot_imm      (west_imm[127:96]),
        .slot_branch   (west_branch[3]),
        .slot_trap     (west_trap[3]),
        .flush         (flush),
        .restore_valid (restore_valid),
        .restore_row   (restore_row),
        .restore_known (restore_known[6]),
        .restore_value (restore_value[223:192]),
        .n0_out        (n0_lanes[230:198]),
        .n1_out        (n1_lanes[230:198]),
        .n2_out        (n2_lanes[230:198]),
        .n3_out        (n3_lanes[230:198]),
        .n0_in         (n0_lanes),
        .n1_in         (n1_lanes),
        .n2_in         (n2_lanes),
        .n3_in         (n3_lanes),
        .out_valid     (slot_valid[6]),
        .out_folded    (slot_folded[6]),
        .out_value     (slot_value[223:192]),
        .out_rd        (slot_rd[34:30]),
        .out_rs1       (slot_rs1[34:30]),
        .out_rs2       (slot_rs2[34:30]),
        .out_use_rs1   (slot_use_rs1[6]),
        .out_use_rs2   (slot_use_rs2[6]),
        .out_write     (slot_write[6]),
        .out_class     (slot_class[27:24]),
        .out_branch    (slot_branch[6]),
        .out_trap      (slot_trap[6]),
        .out_imm       (slot_imm[223:192])
    );

    // Slot tile 7
    cfu_tile u_tile_7 (
        .clk           (clk),
        .rst_n         (tile_rst_n[7]),
        .slot_id       (3'd7),
        .scan_enable   (scan_enable),
        .scan_in       (scan_in[15:14]),
        .scan_out      (scan_out[15:14]),
        .fold_enable   (fold_enable_high),
        .grp_valid     (east_valid),
        .grp_rd        (east_rd),
        .grp_rs1       (east_rs1),
        .grp_rs2       (east_rs2),
        .grp_use_rs1   (east_use_rs1),
        .grp_use_rs2   (east_use_rs2),
        .grp_write     (east_write),
        .grp_class     (east_class),
        .slot_imm      (east_imm[127:96]),
        .slot_branch   (east_branch[3]),
        .slot_trap     (east_trap[3]),
        .flush         (flush),
        .restore_valid (restore_valid),
        .restore_row   (restore_row),
        .restore_known (restore_known[7]),
        .restore_value (restore_value[255:224]),
        .n0_out        (n0_lanes[263:231]),
        .n1_out        (n1_lanes[263:231]),
        .n2_out        (n2_lanes[263:231]),
        .n3_out        (n3_lanes[263:231]),
        .n0_in         (n0_lanes),
        .n1_in         (n1_lanes),
        .n2_in         (n2_lanes),
        .n3_in         (n3_lanes),
        .out_valid     (slot_valid[7]),
        .out_folded    (slot_folded[7]),
        .out_value     (slot_value[255:224]),
        .out_rd        (slot_rd[39:35]),
        .out_rs1       (slot_rs1[39:35]),
        .out_rs2       (slot_rs2[39:35]),
        .out_use_rs1   (slot_use_rs1[7]),
        .out_use_rs2   (slot_use_rs2[7]),
        .out_write     (slot_write[7]),
        .out_class     (slot_class[31:28]),
        .out_branch    (slot_branch[7]),
        .out_trap      (slot_trap[7]),
        .out_imm       (slot_imm[255:224])
    );

    // Tie off the top scan chains until stitched
    assign scan_out[18:16] = 3'd0;

    // East strip
    cfu_dispatch_output u_dispatch_output (
        .clk             (clk),
        .rst_n           (east_rst_n),
        .flush           (flush),
        .slot_valid      (slot_valid),
        .slot_folded     (slot_folded),
        .slot_value      (slot_value),
        .slot_rd         (slot_rd),
        .slot_rs1        (slot_rs1),
        .slot_rs2        (slot_rs2),
        .slot_use_rs1    (slot_use_rs1),
        .slot_use_rs2    (slot_use_rs2),
        .slot_write      (slot_write),
        .slot_class      (slot_class),
        .slot_branch     (slot_branch),
        .slot_trap       (slot_trap),
        .slot_imm        (slot_imm),
        .dsp_valid       (dsp_valid),
        .dsp_rd          (dsp_rd),
        .dsp_rs1         (dsp_rs1),
        .dsp_rs2         (dsp_rs2),
        .dsp_use_rs1     (dsp_use_rs1),
        .dsp_use_rs2     (dsp_use_rs2),
        .dsp_write       (dsp_write),
        .dsp_class       (dsp_class),
        .dsp_branch      (dsp_branch),
        .dsp_trap        (dsp_trap),
        .dsp_imm         (dsp_imm),
        .dsp_folded      (dsp_folded),
        .dsp_value       (dsp_value),
        .dsp_materialize (dsp_materialize),
        .fold_events     (fold_events),
        .clear_events    (clear_events)
    );

    // South strip
    cfu_retire_table u_retire_table (
        .clk              (clk),
        .rst_n            (south_rst_n),
        .scan_enable      (scan_enable),
        .rob_retire_valid (rob_retire_valid),
        .rob_retire_rd    (rob_retire_rd),
        .rob_retire_known (rob_retire_known),
        .rob_retire_value (rob_retire_value),
        .flush            (flush),
        .row_known        (restore_known),
        .row_value        (restore_value)
    );

    cfu_recovery u_recovery (
        .clk           (clk),
        .rst_n         (south_rst_n),
        .rob_recover   (rob_recover),
        .flush         (flush),
        .restore_valid (restore_valid),
        .restore_row   (restore_row)
    );

    // Register port and registers
    cfu_csr_port u_csr_port (
        .cfg_clk      (cfg_clk),
        .cfg_rst_n    (port_cfg_rst_n),
        .csr_req      (csr_req),
        .csr_write    (csr_write),
        .csr_addr     (csr_addr),
        .csr_wdata    (csr_wdata),
        .csr_ack      (csr_ack),
        .csr_rdata    (csr_rdata),
        .clk          (clk),
        .port_rst_n   (port_core_rst_n),
        .core_rst_n   (register_rst_n),
        .scan_enable  (scan_enable),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .read_value   (read_value)
    );

    cfu_csr_registers u_csr_registers (
        .clk          (clk),
        .rst_n        (register_rst_n),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .fold_events  (fold_events),
        .clear_events (clear_events),
        .read_value   (read_value),
        .fold_enable_low  (fold_enable_low),
        .fold_enable_high (fold_enable_high)
    );

endmodule
