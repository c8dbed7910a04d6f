// Kanyemba-CFU reference model

`ifndef CFU_MODEL_SV
`define CFU_MODEL_SV

`timescale 1ns/1ps

module cfu_model #(
    parameter int WINDOW_DEPTH = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,
    input  logic         test_mode,

    input  logic [7:0]   map_valid,
    input  logic [39:0]  map_rd,
    input  logic [39:0]  map_rs1,
    input  logic [39:0]  map_rs2,
    input  logic [7:0]   map_use_rs1,
    input  logic [7:0]   map_use_rs2,
    input  logic [7:0]   map_write,
    input  logic [31:0]  map_class,
    input  logic [7:0]   map_branch,
    input  logic [7:0]   map_trap,
    input  logic [255:0] map_imm,

    output logic [7:0]   dsp_valid,
    output logic [39:0]  dsp_rd,
    output logic [39:0]  dsp_rs1,
    output logic [39:0]  dsp_rs2,
    output logic [7:0]   dsp_use_rs1,
    output logic [7:0]   dsp_use_rs2,
    output logic [7:0]   dsp_write,
    output logic [31:0]  dsp_class,
    output logic [7:0]   dsp_branch,
    output logic [7:0]   dsp_trap,
    output logic [255:0] dsp_imm,
    output logic [7:0]   dsp_folded,
    output logic [255:0] dsp_value,
    output logic [7:0]   dsp_materialize,

    input  logic [7:0]   rob_retire_valid,
    input  logic [39:0]  rob_retire_rd,
    input  logic [7:0]   rob_retire_known,
    input  logic [255:0] rob_retire_value,
    input  logic         rob_recover,

    input  logic         csr_req,
    input  logic         csr_write,
    input  logic [3:0]   csr_addr,
    input  logic [31:0]  csr_wdata,
    output logic         csr_ack,
    output logic [31:0]  csr_rdata,

    output logic [31:0]  fold_count,
    output logic [31:0]  clear_count
);

    typedef struct packed {
        logic        valid;
        logic [4:0]  rd;
        logic [4:0]  rs1;
        logic [4:0]  rs2;
        logic        use_rs1;
        logic        use_rs2;
        logic        write;
        logic [3:0]  op_class;
        logic        branch;
        logic        trap;
        logic [31:0] imm;
        logic        candidate;
        logic        folded;
        logic [2:0]  level;
        logic [31:0] value;
        logic        materialize;
    } slot_t;

    typedef slot_t group_t [8];

    typedef struct packed {
        logic        known;
        logic [31:0] value;
    } entry_t;

    // Source routes, for the coverage summary
    localparam int ROUTE_ZERO = 0;
    localparam int ROUTE_GROUP = 1;
    localparam int ROUTE_TABLE = 8;

    // Core state
    group_t history [7];
    group_t out_group;
    group_t east_group;
    entry_t tile_table [32];
    entry_t retire_table [32];
    logic [7:0]   retire_valid_q;
    logic [39:0]  retire_rd_q;
    logic [7:0]   retire_known_q;
    logic [255:0] retire_value_q;
    logic         recover_q;
    int           exclude_left;
    logic         copy_active;
    int           copy_row;
    logic [3:0]   enable_q;
    logic [31:0]  fold_count_q;
    logic [31:0]  clear_count_q;

    // Reset synchronizers
    logic rst_sync1, rst_sync2, rst_dist;
    logic core_cfg_sync1, core_cfg_sync2;
    logic cfg_sync1, cfg_sync2;

    // Handshake
    logic        req_q;
    logic        req_sync1, req_sync2;
    logic        done_q;
    logic        ack_sync1, ack_sync2;
    logic [31:0] rdata_q;

    // Source coverage, indexed by route and outcome
    longint unsigned route_count [10][2];

    initial begin
        rst_sync1 = 1'b0;
        rst_sync2 = 1'b0;
        rst_dist = 1'b0;
        core_cfg_sync1 = 1'b0;
        core_cfg_sync2 = 1'b0;
        cfg_sync1 = 1'b0;
        cfg_sync2 = 1'b0;
        req_q = 1'b0;
        req_sync1 = 1'b0;
        req_sync2 = 1'b0;
        done_q = 1'b0;
        ack_sync1 = 1'b0;
        ack_sync2 = 1'b0;
        csr_ack = 1'b0;
        rdata_q = '0;
        /* verilator unroll_disable */
        for (int r = 0; r < 10; r++) begin
            route_count[r][0] = 0;
            route_count[r][1] = 0;
        end
        clear_core();
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            east_group[s] = empty_slot();
        end
    end

    function automatic slot_t empty_slot();
        slot_t s;
        s = '0;
        return s;
    endfunction

    function automatic logic is_writer(slot_t s, logic [4:0] r);
        return s.valid && s.write && (s.rd == r) && (r != 5'd0);
    endfunction

    function automatic logic reads_reg(slot_t s, logic [4:0] r);
        return (s.use_rs1 && s.rs1 == r) || (s.use_rs2 && s.rs2 == r);
    endfunction

    function automatic int enable_bit(logic [3:0] op_class);
        case (op_class)
            4'd1, 4'd2, 4'd9, 4'd10: return 0;
            4'd3, 4'd4, 4'd5, 4'd11, 4'd12, 4'd13: return 1;
            4'd6, 4'd7, 4'd8: return 2;
            default: return -1;
        endcase
    endfunction

    function automatic logic [63:0] sext(logic [31:0] v);
        return {{32{v[31]}}, v};
    endfunction

    function automatic logic [63:0] compute(logic [3:0] op_class, logic [63:0] a, logic [63:0] b);
        logic [31:0] word;
        case (op_class)
            4'd1: return a + b;
            4'd2: return a - b;
            4'd3: return a << b[5:0];
            4'd4: return a >> b[5:0];
            4'd5: return $signed(a) >>> b[5:0];
            4'd6: return a & b;
            4'd7: return a | b;
            4'd8: return a ^ b;
            4'd9: begin
                word = a[31:0] + b[31:0];
                return sext(word);
            end
            4'd10: begin
                word = a[31:0] - b[31:0];
                return sext(word);
            end
            4'd11: begin
                word = a[31:0] << b[4:0];
                return sext(word);
            end
            4'd12: begin
                word = a[31:0] >> b[4:0];
                return sext(word);
            end
            4'd13: begin
                word = $signed(a[31:0]) >>> b[4:0];
                return sext(word);
            end
            default: return 64'd0;
        endcase
    endfunction

    task automatic clear_core();
        /* verilator unroll_disable */
        for (int k = 0; k < 7; k++) begin
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                history[k][s] = empty_slot();
            end
        end
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            out_group[s] = empty_slot();
        end
        /* verilator unroll_disable */
        for (int r = 0; r < 32; r++) begin
            tile_table[r] = '0;
            retire_table[r] = '0;
        end
        retire_valid_q = '0;
        retire_rd_q = '0;
        retire_known_q = '0;
        retire_value_q = '0;
        recover_q = 1'b0;
        exclude_left = 0;
        copy_active = 1'b0;
        copy_row = 0;
        enable_q = 4'hF;
        fold_count_q = '0;
        clear_count_q = '0;
    endtask

    // Find the youngest writer of one source and its level bound
    task automatic look_up(
        input  group_t      current,
        input  int          slot,
        input  logic [4:0]  r,
        input  logic        restoring,
        input  logic        chaining,
        output int          bound,
        output logic        excluded,
        output logic        known,
        output logic [31:0] value,
        output int          route
    );
        bound = 0;
        excluded = 1'b0;
        known = 1'b1;
        value = '0;
        route = ROUTE_ZERO;
        if (r == 5'd0) begin
            return;
        end

        /* verilator unroll_disable */
        for (int j = slot - 1; j >= 0; j--) begin
            if (is_writer(current[j], r)) begin
                bound = int'(current[j].level) + 1;
                excluded = !chaining || !current[j].candidate;
                known = current[j].folded;
                value = current[j].value;
                route = ROUTE_GROUP;
                return;
            end
        end

        /* verilator unroll_disable */
        for (int d = 1; d <= 6; d++) begin
            /* verilator unroll_disable */
            for (int j = 7; j >= 0; j--) begin
                if (is_writer(history[d - 1][j], r)) begin
                    if (d <= WINDOW_DEPTH) begin
                        bound = int'(history[d - 1][j].level) - d + 1;
                        if (bound < 0) begin
                            bound = 0;
                        end
                        excluded = !history[d - 1][j].candidate;
                    end else if (d <= 4) begin
                        bound = 0;
                        excluded = 1'b1;
                    end else begin
                        bound = 0;
                        excluded = !history[d - 1][j].candidate;
                    end
                    known = history[d - 1][j].folded;
                    value = history[d - 1][j].value;
                    route = ROUTE_GROUP + d;
                    return;
                end
            end
        end

        bound = 0;
        excluded = restoring;
        known = tile_table[r].known;
        value = tile_table[r].value;
        route = ROUTE_TABLE;
    endtask

    // Evaluate one group at its lookup
    task automatic evaluate(input logic restoring, output group_t g);
        int          bound;
        int          level;
        int          route1;
        int          route2;
        int          bit_index;
        logic        excluded1;
        logic        excluded2;
        logic        known1;
        logic        known2;
        logic [31:0] value1;
        logic [31:0] value2;
        logic [63:0] a;
        logic [63:0] b;
        logic [63:0] result;
        logic        blocked;
        logic        blocker;

        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            g[s] = empty_slot();
            g[s].valid = map_valid[s];
            g[s].rd = map_rd[5*s +: 5];
            g[s].rs1 = map_rs1[5*s +: 5];
            g[s].rs2 = map_rs2[5*s +: 5];
            g[s].use_rs1 = map_use_rs1[s];
            g[s].use_rs2 = map_use_rs2[s];
            g[s].write = map_write[s];
            g[s].op_class = map_class[4*s +: 4];
            g[s].branch = map_branch[s];
            g[s].trap = map_trap[s];
            g[s].imm = map_imm[32*s +: 32];
        end

        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            if (!g[s].valid) begin
                continue;
            end

            level = 0;
            excluded1 = 1'b0;
            excluded2 = 1'b0;
            known1 = 1'b1;
            known2 = 1'b1;
            value1 = '0;
            value2 = g[s].imm;
            route1 = -1;
            route2 = -1;
            if (g[s].use_rs1) begin
                look_up(g, s, g[s].rs1, restoring, enable_q[3], bound, excluded1, known1, value1, route1);
                level = bound;
            end
            if (g[s].use_rs2) begin
                look_up(g, s, g[s].rs2, restoring, enable_q[3], bound, excluded2, known2, value2, route2);
                if (bound > level) begin
                    level = bound;
                end
            end

            bit_index = enable_bit(g[s].op_class);
            a = sext(value1);
            b = sext(value2);
            result = compute(g[s].op_class, a, b);

            g[s].level = (level > 7) ? 3'd7 : 3'(level);
            g[s].candidate = (bit_index >= 0) && enable_q[bit_index] && !excluded1 && !excluded2 && (level <= 3);
            g[s].folded = g[s].candidate && known1 && known2 && (result[63:31] == {33{result[31]}});
            g[s].value = g[s].folded ? result[31:0] : 32'd0;

            // Count routes of each source
            if (route1 >= 0) begin
                route_count[route1][g[s].folded]++;
            end
            if (route2 >= 0) begin
                route_count[route2][g[s].folded]++;
            end
        end

        // Decide the materialize flags
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++) begin
            g[i].materialize = g[i].folded && g[i].write && (g[i].rd != 5'd0);
            if (!g[i].materialize) begin
                continue;
            end
            // A branch keeps its flag, since its misprediction flushes the later overwrite
            blocked = g[i].branch;
            /* verilator unroll_disable */
            for (int k = i + 1; k < 8; k++) begin
                if (!g[k].valid) begin
                    continue;
                end
                blocker = g[k].branch || g[k].trap || (reads_reg(g[k], g[i].rd) && !g[k].folded);
                if (blocker) begin
                    blocked = 1'b1;
                end
                if (is_writer(g[k], g[i].rd)) begin
                    if (!blocked) begin
                        g[i].materialize = 1'b0;
                    end
                    break;
                end
            end
        end
    endtask

    // Register-port side
    always @(posedge cfg_clk) begin
        logic port_reset;
        port_reset = test_mode ? !cfg_rst_n : !cfg_sync2;
        cfg_sync2 = cfg_sync1;
        cfg_sync1 = cfg_rst_n;
        if (port_reset) begin
            req_q <= 1'b0;
            ack_sync1 <= 1'b0;
            ack_sync2 <= 1'b0;
            csr_ack <= 1'b0;
        end else begin
            req_q <= csr_req;
            ack_sync1 <= done_q;
            ack_sync2 <= ack_sync1;
            csr_ack <= ack_sync2;
        end
    end

    assign csr_rdata = rdata_q;

    // Core side
    always @(posedge clk) begin
        logic        in_reset;
        logic        handshake_reset;
        logic        access;
        logic        flush;
        logic [31:0] read_value;
        int          fold_add;
        int          clear_add;
        group_t      new_group;

        // Take the reset pins straight to the distribution register in test mode
        in_reset = !rst_dist;
        rst_dist = test_mode ? rst_n : rst_sync2;
        rst_sync2 = rst_sync1;
        rst_sync1 = rst_n;

        handshake_reset = test_mode ? !cfg_rst_n : !core_cfg_sync2;
        core_cfg_sync2 = core_cfg_sync1;
        core_cfg_sync1 = cfg_rst_n;

        // Perform a register access
        access = !handshake_reset && req_sync2 && !done_q && !in_reset;
        read_value = '0;
        if (access && !csr_write) begin
            case (csr_addr)
                4'd0: read_value = {28'd0, enable_q};
                4'd1: read_value = fold_count_q;
                4'd2: read_value = clear_count_q;
                default: read_value = '0;
            endcase
        end
        if (access) begin
            rdata_q <= read_value;
        end
        if (handshake_reset) begin
            req_sync1 <= 1'b0;
            req_sync2 <= 1'b0;
            done_q <= 1'b0;
        end else begin
            req_sync1 <= req_q;
            req_sync2 <= req_sync1;
            done_q <= req_sync2 && (done_q || access);
        end

        if (in_reset) begin
            // The tiles clear one edge after the strips, so the group that reaches dsp_* at this
            // edge still leaves, and dsp_* is zero from the next cycle
            east_group = out_group;
            clear_core();
        end else begin
            // Count the slots that left in the cycle before
            fold_add = 0;
            clear_add = 0;
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                if (east_group[s].valid && east_group[s].folded) begin
                    fold_add++;
                    if (!east_group[s].materialize && east_group[s].write && east_group[s].rd != 5'd0) begin
                        clear_add++;
                    end
                end
            end
            fold_count_q = fold_count_q + 32'(fold_add);
            clear_count_q = clear_count_q + 32'(clear_add);

            // Apply a register write
            if (access && csr_write) begin
                case (csr_addr)
                    4'd0: enable_q = csr_wdata[3:0];
                    4'd1: fold_count_q = csr_wdata;
                    4'd2: clear_count_q = csr_wdata;
                    default: ;
                endcase
            end

            // Squash the groups in flight
            flush = recover_q;
            recover_q = rob_recover;
            if (flush) begin
                /* verilator unroll_disable */
                for (int k = 0; k < 7; k++) begin
                    /* verilator unroll_disable */
                    for (int s = 0; s < 8; s++) begin
                        history[k][s].valid = 1'b0;
                    end
                end
            end

            // Copy one row of the retirement-side table
            if (copy_active) begin
                /* verilator unroll_disable */
                for (int s = 0; s < 8; s++) begin
                    tile_table[8 * copy_row + s] = retire_table[8 * copy_row + s];
                end
                copy_row++;
                if (copy_row == 4) begin
                    copy_active = 1'b0;
                end
            end
            if (flush) begin
                copy_active = 1'b1;
                copy_row = 0;
                exclude_left = 6;
            end

            // Write the retirement-side table
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                if (retire_valid_q[s] && retire_rd_q[5*s +: 5] != 5'd0) begin
                    retire_table[retire_rd_q[5*s +: 5]].known = retire_known_q[s];
                    retire_table[retire_rd_q[5*s +: 5]].value = retire_value_q[32*s +: 32];
                end
            end
            retire_valid_q = rob_retire_valid;
            retire_rd_q = rob_retire_rd;
            retire_known_q = rob_retire_known;
            retire_value_q = rob_retire_value;

            // Write the tile table from the group seven cycles older
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                if (is_writer(history[6][s], history[6][s].rd)) begin
                    tile_table[history[6][s].rd].known = history[6][s].folded;
                    tile_table[history[6][s].rd].value = history[6][s].value;
                end
            end

            // Look up the new group
            evaluate(exclude_left > 0, new_group);
            if (exclude_left > 0) begin
                exclude_left--;
            end

            // Advance the pipeline, with one more stage for the tile input register, so that a
            // group leaves on dsp_* nine cycles after it is presented
            east_group = out_group;
            out_group = history[6];
            /* verilator unroll_disable */
            for (int k = 6; k > 0; k--) begin
                history[k] = history[k - 1];
            end
            history[0] = new_group;
        end

        // Drive the east outputs
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            dsp_valid[s] <= east_group[s].valid;
            dsp_rd[5*s +: 5] <= east_group[s].rd;
            dsp_rs1[5*s +: 5] <= east_group[s].rs1;
            dsp_rs2[5*s +: 5] <= east_group[s].rs2;
            dsp_use_rs1[s] <= east_group[s].use_rs1;
            dsp_use_rs2[s] <= east_group[s].use_rs2;
            dsp_write[s] <= east_group[s].write;
            dsp_class[4*s +: 4] <= east_group[s].op_class;
            dsp_branch[s] <= east_group[s].branch;
            dsp_trap[s] <= east_group[s].trap;
            dsp_imm[32*s +: 32] <= east_group[s].imm;
            dsp_folded[s] <= east_group[s].valid && east_group[s].folded;
            dsp_value[32*s +: 32] <= (east_group[s].valid && east_group[s].folded) ? east_group[s].value : 32'd0;
            dsp_materialize[s] <= east_group[s].valid && east_group[s].materialize;
        end
        fold_count <= fold_count_q;
        clear_count <= clear_count_q;
    end

endmodule

`endif
