// Kanyemba-CFU top-level bench

`timescale 1ns/1ps

`include "model/cfu_model.sv"

// Delays come from the period plusarg, so none is known while the bench is built
/* verilator lint_off ZERODLY */

module kanyemba_cfu_tb;

    // Clocks
    real      period_ns;
    realtime  clk_half;
    logic     clk = 1'b0;
    logic     cfg_clk = 1'b0;
    int       cycle = 0;
    int       cfg_cycle = 0;

    // Inputs
    logic         rst_n = 1'b0;
    logic         cfg_rst_n = 1'b0;
    logic         scan_enable = 1'b0;
    logic         test_mode = 1'b0;
    logic [18:0]  scan_in = '0;
    logic [7:0]   map_valid = '0;
    logic [39:0]  map_rd = '0;
    logic [39:0]  map_rs1 = '0;
    logic [39:0]  map_rs2 = '0;
    logic [7:0]   map_use_rs1 = '0;
    logic [7:0]   map_use_rs2 = '0;
    logic [7:0]   map_write = '0;
    logic [31:0]  map_class = '0;
    logic [7:0]   map_branch = '0;
    logic [7:0]   map_trap = '0;
    logic [255:0] map_imm = '0;
    logic [7:0]   rob_retire_valid = '0;
    logic [39:0]  rob_retire_rd = '0;
    logic [7:0]   rob_retire_known = '0;
    logic [255:0] rob_retire_value = '0;
    logic         rob_recover = 1'b0;
    logic         csr_req = 1'b0;
    logic         csr_write = 1'b0;
    logic [3:0]   csr_addr = '0;
    logic [31:0]  csr_wdata = '0;

    // Outputs of the block
    logic [18:0]  scan_out;
    logic [7:0]   dsp_valid;
    logic [39:0]  dsp_rd;
    logic [39:0]  dsp_rs1;
    logic [39:0]  dsp_rs2;
    logic [7:0]   dsp_use_rs1;
    logic [7:0]   dsp_use_rs2;
    logic [7:0]   dsp_write;
    logic [31:0]  dsp_class;
    logic [7:0]   dsp_branch;
    logic [7:0]   dsp_trap;
    logic [255:0] dsp_imm;
    logic [7:0]   dsp_folded;
    logic [255:0] dsp_value;
    logic [7:0]   dsp_materialize;
    logic         csr_ack;
    logic [31:0]  csr_rdata;

    // Outputs of the model
    logic [7:0]   exp_valid;
    logic [39:0]  exp_rd;
    logic [39:0]  exp_rs1;
    logic [39:0]  exp_rs2;
    logic [7:0]   exp_use_rs1;
    logic [7:0]   exp_use_rs2;
    logic [7:0]   exp_write;
    logic [31:0]  exp_class;
    logic [7:0]   exp_branch;
    logic [7:0]   exp_trap;
    logic [255:0] exp_imm;
    logic [7:0]   exp_folded;
    logic [255:0] exp_value;
    logic [7:0]   exp_materialize;
    logic         exp_ack;
    logic [31:0]  exp_rdata;
    logic [31:0]  exp_fold_count;
    logic [31:0]  exp_clear_count;

    kanyemba_cfu dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_clk          (cfg_clk),
        .cfg_rst_n        (cfg_rst_n),
        .scan_enable      (scan_enable),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .map_valid        (map_valid),
        .map_rd           (map_rd),
        .map_rs1          (map_rs1),
        .map_rs2          (map_rs2),
        .map_use_rs1      (map_use_rs1),
        .map_use_rs2      (map_use_rs2),
        .map_write        (map_write),
        .map_class        (map_class),
        .map_branch       (map_branch),
        .map_trap         (map_trap),
        .map_imm          (map_imm),
        .dsp_valid        (dsp_valid),
        .dsp_rd           (dsp_rd),
        .dsp_rs1          (dsp_rs1),
        .dsp_rs2          (dsp_rs2),
        .dsp_use_rs1      (dsp_use_rs1),
        .dsp_use_rs2      (dsp_use_rs2),
        .dsp_write        (dsp_write),
        .dsp_class        (dsp_class),
        .dsp_branch       (dsp_branch),
        .dsp_trap         (dsp_trap),
        .dsp_imm          (dsp_imm),
        .dsp_folded       (dsp_folded),
        .dsp_value        (dsp_value),
        .dsp_materialize  (dsp_materialize),
        .rob_retire_valid (rob_retire_valid),
        .rob_retire_rd    (rob_retire_rd),
        .rob_retire_known (rob_retire_known),
        .rob_retire_value (rob_retire_value),
        .rob_recover      (rob_recover),
        .csr_req          (csr_req),
        .csr_write        (csr_write),
        .csr_addr         (csr_addr),
        .csr_wdata        (csr_wdata),
        .csr_ack          (csr_ack),
        .csr_rdata        (csr_rdata)
    );

    cfu_model model (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_clk          (cfg_clk),
        .cfg_rst_n        (cfg_rst_n),
        .test_mode        (test_mode),
        .map_valid        (map_valid),
        .map_rd           (map_rd),
        .map_rs1          (map_rs1),
        .map_rs2          (map_rs2),
        .map_use_rs1      (map_use_rs1),
        .map_use_rs2      (map_use_rs2),
        .map_write        (map_write),
        .map_class        (map_class),
        .map_branch       (map_branch),
        .map_trap         (map_trap),
        .map_imm          (map_imm),
        .dsp_valid        (exp_valid),
        .dsp_rd           (exp_rd),
        .dsp_rs1          (exp_rs1),
        .dsp_rs2          (exp_rs2),
        .dsp_use_rs1      (exp_use_rs1),
        .dsp_use_rs2      (exp_use_rs2),
        .dsp_write        (exp_write),
        .dsp_class        (exp_class),
        .dsp_branch       (exp_branch),
        .dsp_trap         (exp_trap),
        .dsp_imm          (exp_imm),
        .dsp_folded       (exp_folded),
        .dsp_value        (exp_value),
        .dsp_materialize  (exp_materialize),
        .rob_retire_valid (rob_retire_valid),
        .rob_retire_rd    (rob_retire_rd),
        .rob_retire_known (rob_retire_known),
        .rob_retire_value (rob_retire_value),
        .rob_recover      (rob_recover),
        .csr_req          (csr_req),
        .csr_write        (csr_write),
        .csr_addr         (csr_addr),
        .csr_wdata        (csr_wdata),
        .csr_ack          (exp_ack),
        .csr_rdata        (exp_rdata),
        .fold_count       (exp_fold_count),
        .clear_count      (exp_clear_count)
    );

    // Operation classes
    localparam bit [3:0] OTHER = 4'd0;
    localparam bit [3:0] ADD = 4'd1;
    localparam bit [3:0] SUB = 4'd2;
    localparam bit [3:0] SLL = 4'd3;
    localparam bit [3:0] SRL = 4'd4;
    localparam bit [3:0] SRA = 4'd5;
    localparam bit [3:0] AND = 4'd6;
    localparam bit [3:0] OR = 4'd7;
    localparam bit [3:0] XOR = 4'd8;
    localparam bit [3:0] ADDW = 4'd9;
    localparam bit [3:0] SUBW = 4'd10;
    localparam bit [3:0] SLLW = 4'd11;
    localparam bit [3:0] SRLW = 4'd12;
    localparam bit [3:0] SRAW = 4'd13;

    // A group presented in cycle n is on dsp_* in cycle n + 9, eight cycles after R0 samples it
    localparam int DSP_DELAY = 9;
    localparam int LATENCY = 8;

    localparam int MODE_IDLE = 0;
    localparam int MODE_RANDOM = 1;
    localparam int MODE_WORKLOAD = 2;

    typedef struct packed {
        bit        valid;
        bit [4:0]  rd;
        bit [4:0]  rs1;
        bit [4:0]  rs2;
        bit        use_rs1;
        bit        use_rs2;
        bit        write;
        bit [3:0]  op_class;
        bit        branch;
        bit        trap;
        bit [31:0] imm;
    } uop_t;

    typedef struct packed {
        bit [7:0]       valid;
        bit [7:0]       folded;
        bit [7:0]       materialize;
        bit [7:0][31:0] value;
    } outputs_t;

    typedef struct packed {
        uop_t [7:0]        slots;
        bit                recover;
        bit                has_retire;
        bit [7:0]          retire_valid;
        bit [7:0][4:0]     retire_rd;
        bit [7:0]          retire_known;
        bit [7:0][31:0]    retire_value;
        bit [7:0]          expect_mask;
        bit [7:0]          expect_folded;
        bit                check_outputs;
        outputs_t          outputs;
        bit                drive_reset;
        bit                reset_level;
    } step_t;

    typedef struct packed {
        bit [4:0]  rd;
        bit        known;
        bit [31:0] value;
        int        epoch;
        int        ready;
    } retire_t;

    // Random source
    bit [31:0] rng_state = 32'h2545F491;

    function automatic bit [31:0] rnd();
        rng_state ^= rng_state << 13;
        rng_state ^= rng_state >> 17;
        rng_state ^= rng_state << 5;
        return rng_state;
    endfunction

    function automatic int below(int n);
        return (n <= 0) ? 0 : int'(rnd() % n);
    endfunction

    function automatic bit chance(int percent);
        return below(100) < percent;
    endfunction

    function automatic int pick(int low, int high);
        return low + below(high - low + 1);
    endfunction

    // Stimulus state
    step_t     step_queue [$];
    int        mode = MODE_IDLE;
    bit [3:0]  avoid_bits = 4'h0;
    retire_t   retire_pending [$];
    int        epoch = 1;
    int        rob_epoch [8];
    int        retire_burst = 0;
    int        retire_low = 0;
    int        retire_high = 31;
    int        errors = 0;
    int        first_present = -1;

    // Knobs of the random groups
    int g_valid = 80;
    int g_src_low = 1;
    int g_src_high = 12;
    int g_dst_low = 1;
    int g_dst_high = 12;
    int g_x0 = 5;
    int g_chain = 30;
    int g_use1 = 85;
    int g_use2 = 45;
    int g_write = 90;
    int g_branch = 5;
    int g_trap = 5;
    int g_other = 6;
    int g_recover = 0;
    int g_edge_imm = 60;
    int g_constant = 12;

    // Expected fold outcomes of directed groups, by the cycle they were presented in
    bit [15:0] expect_by_cycle [int];

    // Expected east outputs of directed groups, by the cycle they were presented in
    outputs_t outputs_by_cycle [int];

    function automatic int enable_bit(bit [3:0] op_class);
        case (op_class)
            ADD, SUB, ADDW, SUBW: return 0;
            SLL, SRL, SRA, SLLW, SRLW, SRAW: return 1;
            AND, OR, XOR: return 2;
            default: return -1;
        endcase
    endfunction

    function automatic uop_t junk();
        uop_t u;
        u.valid = 1'b0;
        u.rd = 5'(rnd());
        u.rs1 = 5'(rnd());
        u.rs2 = 5'(rnd());
        u.use_rs1 = 1'(rnd());
        u.use_rs2 = 1'(rnd());
        u.write = 1'(rnd());
        u.op_class = 4'(rnd());
        u.branch = 1'(rnd());
        u.trap = 1'(rnd());
        u.imm = rnd();
        return u;
    endfunction

    function automatic uop_t uop(bit [3:0] op_class, bit [4:0] rd, bit [4:0] rs1, bit use_rs1,
                                 bit [4:0] rs2, bit use_rs2, bit [31:0] imm);
        uop_t u;
        u = junk();
        u.valid = 1'b1;
        u.op_class = op_class;
        u.rd = rd;
        u.rs1 = rs1;
        u.use_rs1 = use_rs1;
        u.rs2 = rs2;
        u.use_rs2 = use_rs2;
        u.write = 1'b1;
        u.branch = 1'b0;
        u.trap = 1'b0;
        u.imm = imm;
        return u;
    endfunction

    function automatic step_t empty_step();
        step_t st;
        st = '0;
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            st.slots[s] = junk();
        end
        return st;
    endfunction

    function automatic bit [31:0] edge_imm(bit [3:0] op_class);
        bit [31:0] values [14];
        values = '{32'h0, 32'h1, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'h8000_0000, 32'd31, 32'd32,
                   32'd33, 32'd63, 32'd64, 32'h5555_5555, 32'hAAAA_AAAA, 32'h4000_0000, 32'hC000_0000};
        if (enable_bit(op_class) == 1 && chance(50)) begin
            return 32'(below(70));
        end
        return values[below(14)];
    endfunction

    function automatic bit [3:0] random_class();
        bit [3:0] c;
        if (chance(g_other)) begin
            case (below(3))
                0: return OTHER;
                1: return 4'd14;
                default: return 4'd15;
            endcase
        end
        /* verilator unroll_disable */
        for (int tries = 0; tries < 16; tries++) begin
            c = 4'(pick(1, 13));
            if (!avoid_bits[enable_bit(c)]) begin
                return c;
            end
        end
        return OTHER;
    endfunction

    function automatic bit [4:0] random_source(step_t st, int slot);
        int writers [$];
        if (chance(g_x0)) begin
            return 5'd0;
        end
        if (chance(g_chain)) begin
            /* verilator unroll_disable */
            for (int j = 0; j < slot; j++) begin
                if (st.slots[j].valid && st.slots[j].write && st.slots[j].rd != 5'd0) begin
                    writers.push_back(j);
                end
            end
            if (writers.size() > 0) begin
                return st.slots[writers[below(writers.size())]].rd;
            end
        end
        return 5'(pick(g_src_low, g_src_high));
    endfunction

    // Drop in-group sources while the chaining bit may change
    function automatic step_t without_chains(step_t st);
        /* verilator unroll_disable */
        for (int s = 1; s < 8; s++) begin
            /* verilator unroll_disable */
            for (int j = 0; j < s; j++) begin
                if (st.slots[j].valid && st.slots[j].write && st.slots[j].rd != 5'd0) begin
                    if (st.slots[s].use_rs1 && st.slots[s].rs1 == st.slots[j].rd) begin
                        st.slots[s].rs1 = 5'd0;
                    end
                    if (st.slots[s].use_rs2 && st.slots[s].rs2 == st.slots[j].rd) begin
                        st.slots[s].rs2 = 5'd0;
                    end
                end
            end
        end
        return st;
    endfunction

    function automatic step_t random_step();
        step_t st;
        uop_t  u;
        st = empty_step();
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            if (!chance(g_valid)) begin
                continue;
            end
            u = junk();
            u.valid = 1'b1;
            u.op_class = random_class();
            u.rd = chance(3) ? 5'd0 : 5'(pick(g_dst_low, g_dst_high));
            u.rs1 = random_source(st, s);
            u.rs2 = random_source(st, s);
            u.use_rs1 = chance(g_use1);
            u.use_rs2 = chance(g_use2);
            u.write = chance(g_write);
            u.branch = chance(g_branch);
            u.trap = chance(g_trap);
            u.imm = chance(g_edge_imm) ? edge_imm(u.op_class) : rnd();

            // Start some slots from constants so that known values keep coming
            if (chance(g_constant)) begin
                u.use_rs1 = 1'b0;
                u.use_rs2 = 1'b0;
            end
            st.slots[s] = u;
        end
        if (avoid_bits[3]) begin
            st = without_chains(st);
        end
        st.recover = (g_recover > 0) && (below(1000) < g_recover);
        return st;
    endfunction

    // Workload state
    int        wl_index = 0;
    int        wl_last [32];
    bit [4:0]  wl_prev [8];
    bit [4:0]  wl_spare [2];

    function automatic bit [31:0] pattern(int index);
        return (index % 2 == 0) ? 32'h5555_5555 : 32'hAAAA_AAAA;
    endfunction

    function automatic bit [4:0] pool_a(int index);
        return 5'(8 + (index % 24));
    endfunction

    task automatic workload_reset();
        wl_index = 0;
        /* verilator unroll_disable */
        for (int r = 0; r < 32; r++) begin
            wl_last[r] = -1000;
        end
        /* verilator unroll_disable */
        for (int s = 3; s < 8; s++) begin
            wl_prev[s] = 5'(s - 2);
        end
        wl_spare[0] = 5'd6;
        wl_spare[1] = 5'd7;
    endtask

    // Copy a source at distance d into the result pattern of this group
    function automatic uop_t pass_on(bit [4:0] rd, bit [4:0] rs, int distance, int variant);
        uop_t u;
        if (distance % 2 == 1) begin
            u = uop(XOR, rd, rs, 1'b1, 5'd0, 1'b0, 32'hFFFF_FFFF);
        end else begin
            case (variant % 13)
                0: u = uop(ADDW, rd, rs, 1'b1, 5'd0, 1'b0, 32'h0);
                1: u = uop(OR, rd, rs, 1'b1, 5'd0, 1'b0, 32'h0);
                2: u = uop(AND, rd, rs, 1'b1, 5'd0, 1'b0, 32'hFFFF_FFFF);
                3: u = uop(SUBW, rd, rs, 1'b1, 5'd0, 1'b0, 32'h0);
                4: u = uop(SLLW, rd, rs, 1'b1, 5'd0, 1'b0, 32'h0);
                5: u = uop(SRAW, rd, rs, 1'b1, 5'd0, 1'b0, 32'd32);
                6: u = uop(XOR, rd, rs, 1'b1, 5'd0, 1'b0, 32'h0);
                7: u = uop(SRLW, rd, rs, 1'b1, 5'd0, 1'b0, 32'h0);
                8: u = uop(ADD, rd, rs, 1'b1, 5'd0, 1'b0, 32'h0);
                9: u = uop(SUB, rd, rs, 1'b1, 5'd0, 1'b0, 32'h0);
                10: u = uop(SLL, rd, rs, 1'b1, 5'd0, 1'b0, 32'h0);
                11: u = uop(SRA, rd, rs, 1'b1, 5'd0, 1'b0, 32'h0);
                default: u = uop(SRL, rd, rs, 1'b1, 5'd0, 1'b0, 32'h0);
            endcase
        end
        return u;
    endfunction

    // Source at a distance, or the pattern as an immediate before the register is written
    function automatic uop_t from_source(bit [4:0] rd, bit [4:0] rs, int distance, int variant);
        if (wl_last[rs] != wl_index - distance) begin
            return uop(ADDW, rd, 5'd0, 1'b0, 5'd0, 1'b0, pattern(wl_index));
        end
        return pass_on(rd, rs, distance, variant);
    endfunction

    function automatic uop_t pair(bit [4:0] rd, bit [4:0] rs1, bit [4:0] rs2, int distance2, int variant);
        bit [3:0] op_class;
        op_class = (variant % 2 == 0) ? OR : AND;
        if (wl_last[rs2] != wl_index - distance2) begin
            return uop(op_class, rd, rs1, 1'b1, 5'd0, 1'b0, (op_class == OR) ? 32'h0 : 32'hFFFF_FFFF);
        end
        return uop(op_class, rd, rs1, 1'b1, rs2, 1'b1, 32'h0);
    endfunction

    // Build one group of the peak-power workload
    function automatic step_t workload_step();
        step_t    st;
        int       w;
        int       k;
        int       table_distance;
        bit [4:0] a_table;
        bit [4:0] a_capture;
        bit [4:0] a_lookup;
        bit [4:0] a_one;
        bit [4:0] a_two;
        bit [4:0] rd [8];

        st = empty_step();
        w = wl_index;
        k = w % 3;
        table_distance = (w % 2 == 0) ? 7 : 8;
        a_table = pool_a(3 * (w - table_distance + 24) + k);
        a_capture = pool_a(3 * (w - 6 + 24) + k);
        a_lookup = pool_a(3 * (w - 5 + 24) + k);
        a_one = pool_a(3 * (w - 1 + 24) + k);
        a_two = pool_a(3 * (w - 2 + 24) + k);

        rd[0] = pool_a(3 * w);
        rd[1] = pool_a(3 * w + 1);
        rd[2] = pool_a(3 * w + 2);
        rd[3] = wl_prev[5];
        rd[4] = wl_prev[7];
        rd[5] = wl_prev[6];
        rd[6] = wl_spare[0];
        rd[7] = wl_spare[1];

        st.slots[0] = from_source(rd[0], a_table, table_distance, w);
        st.slots[1] = from_source(rd[1], a_capture, 6, w + 1);
        st.slots[2] = from_source(rd[2], a_lookup, 5, w + 2);
        st.slots[3] = from_source(rd[3], a_one, 1, w + 3);
        st.slots[4] = from_source(rd[4], wl_prev[7], 1, w + 4);
        st.slots[5] = pair(rd[5], rd[3], a_two, 2, w);
        st.slots[6] = pair(rd[6], rd[5], wl_spare[0], 2, w + 1);
        st.slots[7] = pass_on(rd[7], rd[6], 0, w + 5);

        // Track the writes and rotate the spare registers
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            wl_last[rd[s]] = w;
        end
        wl_spare[0] = wl_prev[3];
        wl_spare[1] = wl_prev[4];
        /* verilator unroll_disable */
        for (int s = 3; s < 8; s++) begin
            wl_prev[s] = rd[s];
        end
        wl_index++;
        return st;
    endfunction

    // Present the retirement writes of this cycle
    task automatic drive_retire(step_t st);
        retire_t entry;
        int      count;
        rob_retire_valid = '0;
        rob_retire_rd = 40'(rnd());
        rob_retire_known = 8'(rnd());
        rob_retire_value = {8{rnd()}};
        if (st.has_retire) begin
            rob_retire_valid = st.retire_valid;
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                rob_retire_rd[5*s +: 5] = st.retire_rd[s];
                rob_retire_known[s] = st.retire_known[s];
                rob_retire_value[32*s +: 32] = st.retire_value[s];
                rob_epoch[s] = epoch;
            end
        end else begin
            count = below(retire_burst + 1);
            /* verilator unroll_disable */
            for (int n = 0; n < count; n++) begin
                entry.rd = 5'(pick(retire_low, retire_high));
                entry.known = chance(80);
                entry.value = chance(30) ? edge_imm(ADD) : rnd();
                entry.epoch = epoch;
                entry.ready = cycle + below(4);
                retire_pending.push_back(entry);
            end
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                if (retire_pending.size() == 0 || retire_pending[0].ready > cycle || chance(10)) begin
                    break;
                end
                entry = retire_pending.pop_front();
                rob_retire_valid[s] = 1'b1;
                rob_retire_rd[5*s +: 5] = entry.rd;
                rob_retire_known[s] = entry.known;
                rob_retire_value[32*s +: 32] = entry.value;
                rob_epoch[s] = entry.epoch;
            end
        end

        // Drop the younger retiring micro-ops at a recovery
        if (st.recover) begin
            retire_pending.delete();
            epoch++;
        end
    endtask

    task automatic drive_step(step_t st);
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            map_valid[s] = st.slots[s].valid;
            map_rd[5*s +: 5] = st.slots[s].rd;
            map_rs1[5*s +: 5] = st.slots[s].rs1;
            map_rs2[5*s +: 5] = st.slots[s].rs2;
            map_use_rs1[s] = st.slots[s].use_rs1;
            map_use_rs2[s] = st.slots[s].use_rs2;
            map_write[s] = st.slots[s].write;
            map_class[4*s +: 4] = st.slots[s].op_class;
            map_branch[s] = st.slots[s].branch;
            map_trap[s] = st.slots[s].trap;
            map_imm[32*s +: 32] = st.slots[s].imm;
        end
        rob_recover = st.recover;
        if (st.drive_reset) begin
            rst_n = st.reset_level;
        end
        drive_retire(st);
        if (st.expect_mask != 8'h00) begin
            expect_by_cycle[cycle] = {st.expect_mask, st.expect_folded};
        end
        if (st.check_outputs) begin
            outputs_by_cycle[cycle] = st.outputs;
        end
    endtask

    // Present one group every cycle, from the queue or the current mode
    always @(negedge clk) begin
        step_t st;
        if (step_queue.size() > 0) begin
            st = step_queue.pop_front();
        end else if (mode == MODE_RANDOM) begin
            st = random_step();
        end else if (mode == MODE_WORKLOAD) begin
            if (first_present < 0) begin
                first_present = cycle;
            end
            st = workload_step();
        end else begin
            st = empty_step();
        end
        drive_step(st);
    end

    task automatic wait_cycles(int n);
        repeat (n) @(negedge clk);
    endtask

    task automatic wait_queue();
        while (step_queue.size() > 0) begin
            @(negedge clk);
        end
    endtask

    // Checker state
    bit          check_dsp = 1'b0;
    bit          check_csr = 1'b0;
    int          mismatches = 0;
    int          checked_groups = 0;
    int          folded_slots = 0;
    int          cleared_slots = 0;
    bit          alt_read_ok = 1'b0;
    bit [31:0]   alt_read_value = '0;
    logic        last_exp_ack = 1'b0;
    int          closed_epoch = 0;
    int          latency_seen = -1;
    int          full_groups_out = 0;
    bit          count_full = 1'b0;
    int          workload_unfolded = 0;
    realtime     last_cfg_edge = 0;

    task automatic finish_bench();
        if (errors == 0 && mismatches == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL errors=%0d mismatches=%0d", errors, mismatches);
        end
        $finish;
    endtask

    task automatic fail(string what);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, what);
        if (errors >= 8) begin
            $display("BENCH FAIL too many errors");
            $finish;
        end
    endtask

    function automatic string slot_text(bit [7:0] valid, bit [39:0] rd, bit [39:0] rs1, bit [39:0] rs2,
                                        bit [7:0] use1, bit [7:0] use2, bit [7:0] write, bit [31:0] op_class,
                                        bit [7:0] branch, bit [7:0] trap, bit [255:0] imm, bit [7:0] folded,
                                        bit [255:0] value, bit [7:0] materialize, int s);
        return $sformatf("v%0d rd%0d rs1 %0d/%0d rs2 %0d/%0d w%0d class %0d br%0d tr%0d imm %h folded %0d value %h mat %0d",
                         valid[s], rd[5*s +: 5], rs1[5*s +: 5], use1[s], rs2[5*s +: 5], use2[s], write[s],
                         op_class[4*s +: 4], branch[s], trap[s], imm[32*s +: 32], folded[s], value[32*s +: 32],
                         materialize[s]);
    endfunction

    // Compare every east output with the model
    task automatic compare_dsp();
        bit bad;
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            bad = (dsp_valid[s] !== exp_valid[s])
                || (dsp_folded[s] !== exp_folded[s])
                || (dsp_materialize[s] !== exp_materialize[s])
                || (dsp_value[32*s +: 32] !== exp_value[32*s +: 32]);
            if (exp_valid[s]) begin
                bad = bad
                    || (dsp_rd[5*s +: 5] !== exp_rd[5*s +: 5])
                    || (dsp_rs1[5*s +: 5] !== exp_rs1[5*s +: 5])
                    || (dsp_rs2[5*s +: 5] !== exp_rs2[5*s +: 5])
                    || (dsp_use_rs1[s] !== exp_use_rs1[s])
                    || (dsp_use_rs2[s] !== exp_use_rs2[s])
                    || (dsp_write[s] !== exp_write[s])
                    || (dsp_class[4*s +: 4] !== exp_class[4*s +: 4])
                    || (dsp_branch[s] !== exp_branch[s])
                    || (dsp_trap[s] !== exp_trap[s])
                    || (dsp_imm[32*s +: 32] !== exp_imm[32*s +: 32]);
            end
            if (bad) begin
                mismatches++;
                if (mismatches <= 12) begin
                    $display("MISMATCH cycle %0d slot %0d (group presented in cycle %0d)", cycle, s,
                             cycle - DSP_DELAY);
                    $display("  block %s", slot_text(dsp_valid, dsp_rd, dsp_rs1, dsp_rs2, dsp_use_rs1, dsp_use_rs2,
                             dsp_write, dsp_class, dsp_branch, dsp_trap, dsp_imm, dsp_folded, dsp_value,
                             dsp_materialize, s));
                    $display("  model %s", slot_text(exp_valid, exp_rd, exp_rs1, exp_rs2, exp_use_rs1, exp_use_rs2,
                             exp_write, exp_class, exp_branch, exp_trap, exp_imm, exp_folded, exp_value,
                             exp_materialize, s));
                end
                if (mismatches >= 40) begin
                    $display("BENCH FAIL too many mismatches");
                    $finish;
                end
            end
            if (exp_valid[s] && exp_folded[s]) begin
                folded_slots++;
                if (!exp_materialize[s] && exp_write[s] && exp_rd[5*s +: 5] != 5'd0) begin
                    cleared_slots++;
                end
            end
        end
        if (exp_valid != 8'h00) begin
            checked_groups++;
        end
        if (count_full && dsp_valid == 8'hFF) begin
            full_groups_out++;
        end
        if (count_full && (exp_valid & ~exp_folded) != 8'h00) begin
            workload_unfolded++;
        end

        // Check the directed fold outcomes
        if (expect_by_cycle.exists(cycle - DSP_DELAY)) begin
            bit [15:0] expected;
            expected = expect_by_cycle[cycle - DSP_DELAY];
            if ((dsp_folded & expected[15:8]) !== (expected[7:0] & expected[15:8])) begin
                fail($sformatf("directed group of cycle %0d folded %b, expected %b on slots %b",
                               cycle - DSP_DELAY, dsp_folded, expected[7:0], expected[15:8]));
            end
            expect_by_cycle.delete(cycle - DSP_DELAY);
        end

        // Check the directed east outputs
        if (outputs_by_cycle.exists(cycle - DSP_DELAY)) begin
            outputs_t outputs;
            outputs = outputs_by_cycle[cycle - DSP_DELAY];
            if (dsp_valid !== outputs.valid) begin
                fail($sformatf("directed group of cycle %0d: dsp_valid %b, expected %b", cycle - DSP_DELAY,
                               dsp_valid, outputs.valid));
            end
            if (dsp_folded !== outputs.folded) begin
                fail($sformatf("directed group of cycle %0d: dsp_folded %b, expected %b", cycle - DSP_DELAY,
                               dsp_folded, outputs.folded));
            end
            if (dsp_materialize !== outputs.materialize) begin
                fail($sformatf("directed group of cycle %0d: dsp_materialize %b, expected %b", cycle - DSP_DELAY,
                               dsp_materialize, outputs.materialize));
            end
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                if (dsp_value[32*s +: 32] !== outputs.value[s]) begin
                    fail($sformatf("directed group of cycle %0d: slot %0d value %h, expected %h", cycle - DSP_DELAY,
                                   s, dsp_value[32*s +: 32], outputs.value[s]));
                end
            end
            outputs_by_cycle.delete(cycle - DSP_DELAY);
        end
    endtask

    always @(posedge clk) begin
        #(period_ns * 0.25);
        if (check_dsp) begin
            compare_dsp();
        end
        if (latency_seen < 0 && first_present >= 0 && dsp_valid != 8'h00) begin
            latency_seen = cycle - (first_present + 1);
        end
    end

    // Check the register-port handshake against the model, allowing one cfg_clk edge of lag
    always @(posedge cfg_clk) begin
        #(0.5);
        if (check_csr) begin
            if (!alt_read_ok && csr_ack !== exp_ack && csr_ack !== last_exp_ack) begin
                fail($sformatf("csr_ack %b outside its window (model %b, one edge earlier %b)",
                               csr_ack, exp_ack, last_exp_ack));
            end
            if (csr_ack === 1'b1 && csr_rdata !== exp_rdata && !(alt_read_ok && csr_rdata === alt_read_value)) begin
                fail($sformatf("csr_rdata %h, model %h", csr_rdata, exp_rdata));
            end
        end
        last_exp_ack = exp_ack;
    end

    always @(posedge cfg_clk) begin
        last_cfg_edge = $realtime;
    end

    // Check the recovery input rule on the stimulus
    always @(posedge clk) begin
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            if (rob_retire_valid[s] && rob_epoch[s] <= closed_epoch) begin
                fail($sformatf("stimulus presents a retirement write of flushed epoch %0d after its recovery", rob_epoch[s]));
            end
        end
        if (rob_recover) begin
            closed_epoch = epoch - 1;
        end
    end

    // Stop a hung run
    initial begin
        #(1.0);
        #(30000.0 * period_ns);
        $display("ERROR watchdog expired at cycle %0d", cycle);
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // Register-port access through the four-phase handshake
    task automatic csr_access(input bit write, input bit [3:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata);
        int waited;
        @(posedge cfg_clk);
        #(1.0);
        csr_write = write;
        csr_addr = addr;
        csr_wdata = wdata;
        csr_req = 1'b1;
        waited = 0;
        do begin
            @(posedge cfg_clk);
            #(1.0);
            waited++;
        end while (csr_ack !== 1'b1 && waited < 40);
        if (csr_ack !== 1'b1) begin
            fail($sformatf("no csr_ack for access to register %0d", addr));
        end
        rdata = csr_rdata;
        avoid_bits = 4'h0;
        csr_req = 1'b0;
        waited = 0;
        do begin
            @(posedge cfg_clk);
            #(1.0);
            waited++;
        end while (csr_ack !== 1'b0 && waited < 40);
        if (csr_ack !== 1'b0) begin
            fail("csr_ack stays high after csr_req fell");
        end

        // Scramble the idle request fields
        csr_write = 1'(rnd());
        csr_addr = 4'(rnd());
        csr_wdata = rnd();
    endtask

    task automatic csr_read(input bit [3:0] addr, input bit [31:0] expected, input bit check_expected);
        bit [31:0] value;
        csr_access(1'b0, addr, rnd(), value);
        $display("cycle %0d: read register %0d = %h", cycle, addr, value);
        if (check_expected && value !== expected) begin
            fail($sformatf("register %0d read %h, expected %h", addr, value, expected));
        end
    endtask

    task automatic csr_write_value(input bit [3:0] addr, input bit [31:0] value);
        bit [31:0] returned;
        csr_access(1'b1, addr, value, returned);
        $display("cycle %0d: wrote register %0d = %h", cycle, addr, value);
    endtask

    // Change FOLD_ENABLE while traffic keeps away from the changed bits until csr_ack
    bit [3:0] enable_shadow = 4'hF;

    task automatic set_enable(input bit [3:0] value);
        avoid_bits = enable_shadow ^ value;
        csr_write_value(4'd0, (rnd() & 32'hFFFF_FFF0) | 32'(value));
        enable_shadow = value;
    endtask

    // Result of one class, and whether it is representable
    function automatic bit representable(bit [3:0] op_class, bit [31:0] a_word, bit [31:0] b_word);
        logic [63:0] a;
        logic [63:0] b;
        logic [63:0] r;
        a = {{32{a_word[31]}}, a_word};
        b = {{32{b_word[31]}}, b_word};
        case (op_class)
            ADD: r = a + b;
            SUB: r = a - b;
            SLL: r = a << b[5:0];
            SRL: r = a >> b[5:0];
            SRA: r = $signed(a) >>> b[5:0];
            AND, OR, XOR, ADDW, SUBW, SLLW, SRLW, SRAW: return 1'b1;
            default: return 1'b0;
        endcase
        return r[63:31] == {33{r[31]}};
    endfunction

    task automatic push(step_t st);
        step_queue.push_back(st);
    endtask

    task automatic push_empty(int n);
        repeat (n) push(empty_step());
    endtask

    task automatic start_reset();
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        repeat (30) @(negedge clk);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        check_dsp = 1'b1;
        check_csr = 1'b1;
        $display("cycle %0d: resets released", cycle);
        wait_cycles(4);
    endtask

    // Writes to x1..x4 only
    function automatic step_t filler_step();
        step_t st;
        st = empty_step();
        /* verilator unroll_disable */
        for (int s = 0; s < 4; s++) begin
            st.slots[s] = uop(4'(pick(1, 13)), 5'(pick(1, 4)), 5'(pick(0, 4)), chance(70), 5'(pick(0, 4)),
                              chance(50), edge_imm(ADD));
        end
        return st;
    endfunction

    // Source distances 1 to 9 for producers at levels 0 to 3
    task automatic test_distance();
        step_t st;
        int    base_level;
        bit    fold0;
        bit    fold1;
        bit    fold2;
        bit    fold3;
        /* verilator unroll_disable */
        for (int kind = 0; kind < 3; kind++) begin
            /* verilator unroll_disable */
            for (int p = 0; p < 4; p++) begin
                $display("cycle %0d: distance sweep, producer kind %0d, level %0d", cycle, kind, p);
                /* verilator unroll_disable */
                for (int d = 1; d <= 9; d++) begin
                    st = empty_step();
                    /* verilator unroll_disable */
                    for (int k = 0; k <= p; k++) begin
                        st.slots[k] = uop(ADD, (k == p) ? 5'd20 : 5'(10 + k), (k == 0) ? 5'd31 : 5'(10 + k - 1),
                                          (k > 0) || (kind == 1), 5'd0, 1'b0, 32'(k + 1));
                    end
                    if (kind == 2) begin
                        st.slots[p].op_class = OTHER;
                    end
                    push(st);
                    /* verilator unroll_disable */
                    for (int f = 1; f < d; f++) begin
                        push((d % 2 == 0) ? empty_step() : filler_step());
                    end

                    // Reader chain on the producer
                    base_level = (d <= 2) ? ((p - d + 1 > 0) ? p - d + 1 : 0) : 0;
                    fold0 = (kind == 0) && !(d == 3 || d == 4);
                    fold1 = fold0 && base_level + 1 <= 3;
                    fold2 = fold0 && base_level + 2 <= 3;
                    fold3 = fold0 && base_level + 3 <= 3;
                    st = empty_step();
                    st.slots[0] = uop(ADD, 5'd21, 5'd20, 1'b1, 5'd0, 1'b0, 32'd5);
                    st.slots[1] = uop(XOR, 5'd22, 5'd21, 1'b1, 5'd0, 1'b0, 32'h55);
                    st.slots[2] = uop(SUB, 5'd23, 5'd20, 1'b1, 5'd22, 1'b1, 32'h0);
                    st.slots[3] = uop(ADDW, 5'd24, 5'd23, 1'b1, 5'd0, 1'b0, 32'd1);
                    st.expect_mask = 8'h0F;
                    st.expect_folded = {4'h0, fold3, fold2, fold1, fold0};
                    push(st);
                    push_empty(6);
                end
                wait_queue();
            end
        end

        // Loop-carried chains of one to three links
        /* verilator unroll_disable */
        for (int links = 1; links <= 3; links++) begin
            /* verilator unroll_disable */
            for (int d = 1; d <= 7; d++) begin
                $display("cycle %0d: loop-carried chain, %0d links, distance %0d", cycle, links, d);
                st = empty_step();
                st.slots[0] = uop(ADD, 5'd26, 5'd0, 1'b0, 5'd0, 1'b0, 32'd100);
                push(st);
                /* verilator unroll_disable */
                for (int n = 0; n < 5; n++) begin
                    push_empty(d - 1);
                    st = empty_step();
                    st.slots[0] = uop(ADD, (links == 1) ? 5'd26 : 5'd27, 5'd26, 1'b1, 5'd0, 1'b0, 32'd1);
                    if (links >= 2) begin
                        st.slots[1] = uop(ADDW, (links == 2) ? 5'd26 : 5'd28, 5'd27, 1'b1, 5'd0, 1'b0, 32'd2);
                    end
                    if (links == 3) begin
                        st.slots[2] = uop(XOR, 5'd26, 5'd28, 1'b1, 5'd0, 1'b0, 32'd3);
                    end
                    st.slots[3] = uop(OR, 5'd29, 5'd26, 1'b1, 5'd0, 1'b0, 32'h100);
                    if (links == 1) begin
                        st.expect_mask = 8'h01;
                        st.expect_folded = {7'd0, !(d == 3 || d == 4)};
                    end
                    push(st);
                end
                push_empty(8);
                wait_queue();
            end
        end
    endtask

    // Representability at the edges and the materialize rule
    task automatic test_function();
        step_t     st;
        bit [31:0] add_values [8];
        bit [31:0] shift_values [6];
        bit [31:0] amounts [11];
        bit [3:0]  shift_classes [3];
        bit [3:0]  word_classes [5];
        bit [3:0]  logic_classes [3];
        add_values = '{32'h7FFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFF, 32'h0, 32'h1, 32'h4000_0000, 32'hC000_0000, 32'h3FFF_FFFF};
        shift_values = '{32'h1, 32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF, 32'h4000_0000, 32'h5555_5555};
        amounts = '{32'd0, 32'd1, 32'd30, 32'd31, 32'd32, 32'd33, 32'd62, 32'd63, 32'd64, 32'd65, 32'hFFFF_FFFF};
        shift_classes = '{SLL, SRL, SRA};
        word_classes = '{ADDW, SUBW, SLLW, SRLW, SRAW};
        logic_classes = '{AND, OR, XOR};

        $display("cycle %0d: representability of ADD and SUB", cycle);
        /* verilator unroll_disable */
        for (int c = 0; c < 2; c++) begin
            /* verilator unroll_disable */
            for (int i = 0; i < 8; i++) begin
                /* verilator unroll_disable */
                for (int j = 0; j < 8; j++) begin
                    push_vector((c == 0) ? ADD : SUB, add_values[i], add_values[j]);
                end
            end
        end
        wait_queue();

        $display("cycle %0d: representability of SLL, SRL and SRA", cycle);
        /* verilator unroll_disable */
        for (int c = 0; c < 3; c++) begin
            /* verilator unroll_disable */
            for (int i = 0; i < 6; i++) begin
                /* verilator unroll_disable */
                for (int j = 0; j < 11; j++) begin
                    push_vector(shift_classes[c], shift_values[i], amounts[j]);
                end
            end
        end
        wait_queue();

        $display("cycle %0d: word forms and logic", cycle);
        /* verilator unroll_disable */
        for (int c = 0; c < 5; c++) begin
            /* verilator unroll_disable */
            for (int i = 0; i < 6; i++) begin
                /* verilator unroll_disable */
                for (int j = 0; j < 6; j++) begin
                    push_vector(word_classes[c], shift_values[i], amounts[(j * 2) % 11]);
                end
            end
        end
        /* verilator unroll_disable */
        for (int c = 0; c < 3; c++) begin
            /* verilator unroll_disable */
            for (int i = 0; i < 4; i++) begin
                /* verilator unroll_disable */
                for (int j = 0; j < 4; j++) begin
                    push_vector(logic_classes[c], add_values[i], add_values[7 - j]);
                end
            end
        end
        wait_queue();

        $display("cycle %0d: materialize cases", cycle);
        push_materialize();
        wait_queue();

        $display("cycle %0d: random groups on four registers", cycle);
        g_src_low = 1;
        g_src_high = 4;
        g_dst_low = 1;
        g_dst_high = 4;
        g_branch = 12;
        g_trap = 12;
        g_other = 20;
        g_valid = 85;
        g_chain = 40;
        mode = MODE_RANDOM;
        wait_cycles(600);
        mode = MODE_IDLE;
    endtask

    task automatic push_vector(bit [3:0] op_class, bit [31:0] a, bit [31:0] b);
        step_t st;
        bit    fits;
        fits = representable(op_class, a, b);
        st = empty_step();
        st.slots[0] = uop(ADD, 5'd1, 5'd0, 1'b0, 5'd0, 1'b0, a);
        st.slots[1] = uop(ADD, 5'd2, 5'd0, 1'b0, 5'd0, 1'b0, b);
        st.slots[2] = uop(op_class, 5'd3, 5'd1, 1'b1, 5'd2, 1'b1, 32'h0);
        st.slots[3] = uop(op_class, 5'd4, 5'd1, 1'b1, 5'd0, 1'b0, b);
        st.slots[4] = uop(op_class, 5'd5, 5'd0, 1'b0, 5'd2, 1'b1, 32'h0);
        st.slots[5] = uop(ADD, 5'd6, 5'd3, 1'b1, 5'd0, 1'b0, 32'h0);
        st.slots[6] = uop(op_class, 5'd7, 5'd2, 1'b1, 5'd1, 1'b1, 32'h0);
        st.expect_mask = 8'h0F;
        st.expect_folded = {4'h0, fits, fits, 2'b11};
        push(st);
    endtask

    task automatic push_materialize();
        step_t st;
        uop_t  write_one;
        uop_t  write_two;
        write_one = uop(ADD, 5'd5, 5'd0, 1'b0, 5'd0, 1'b0, 32'd1);
        write_two = uop(ADD, 5'd5, 5'd0, 1'b0, 5'd0, 1'b0, 32'd2);

        // Overwrite
        st = empty_step();
        st.slots[0] = write_one;
        st.slots[1] = write_two;
        push(st);

        // Intervening branch, then trap
        /* verilator unroll_disable */
        for (int flag = 0; flag < 2; flag++) begin
            st = empty_step();
            st.slots[0] = write_one;
            st.slots[1] = uop(ADD, 5'd6, 5'd0, 1'b0, 5'd0, 1'b0, 32'd7);
            st.slots[1].branch = (flag == 0);
            st.slots[1].trap = (flag == 1);
            st.slots[2] = write_two;
            push(st);
        end

        // Unfolded reader, then a reader that folded
        st = empty_step();
        st.slots[0] = write_one;
        st.slots[1] = uop(OTHER, 5'd6, 5'd5, 1'b1, 5'd0, 1'b0, 32'd0);
        st.slots[2] = write_two;
        push(st);
        st = empty_step();
        st.slots[0] = write_one;
        st.slots[1] = uop(ADD, 5'd6, 5'd5, 1'b1, 5'd0, 1'b0, 32'd3);
        st.slots[2] = write_two;
        push(st);

        // The overwriting slot itself reads without folding
        st = empty_step();
        st.slots[0] = write_one;
        st.slots[3] = uop(OTHER, 5'd5, 5'd4, 1'b1, 5'd5, 1'b1, 32'd0);
        push(st);

        // Invalid slots in between and as the overwriter
        st = empty_step();
        st.slots[0] = write_one;
        st.slots[1].branch = 1'b1;
        st.slots[1].trap = 1'b1;
        st.slots[2].rd = 5'd5;
        st.slots[2].write = 1'b1;
        st.slots[4] = write_two;
        push(st);

        // Writes to x0 and slots without a write
        st = empty_step();
        st.slots[0] = uop(ADD, 5'd0, 5'd0, 1'b0, 5'd0, 1'b0, 32'd9);
        st.slots[1] = uop(ADD, 5'd0, 5'd0, 1'b0, 5'd0, 1'b0, 32'd8);
        st.slots[2] = write_one;
        st.slots[2].write = 1'b0;
        st.slots[3] = write_two;
        push(st);

        // Three writers of one register, and a branch at the overwriter
        st = empty_step();
        st.slots[0] = write_one;
        st.slots[1] = write_two;
        st.slots[2] = write_one;
        st.slots[4] = write_one;
        st.slots[7] = write_two;
        st.slots[7].branch = 1'b1;
        push(st);

        // Mixed registers with a trap between
        st = empty_step();
        st.slots[0] = uop(ADD, 5'd7, 5'd0, 1'b0, 5'd0, 1'b0, 32'd1);
        st.slots[1] = uop(ADD, 5'd8, 5'd0, 1'b0, 5'd0, 1'b0, 32'd2);
        st.slots[2] = uop(SUB, 5'd9, 5'd7, 1'b1, 5'd8, 1'b1, 32'd0);
        st.slots[3] = uop(OTHER, 5'd10, 5'd0, 1'b0, 5'd0, 1'b0, 32'd0);
        st.slots[3].trap = 1'b1;
        st.slots[4] = uop(ADD, 5'd8, 5'd0, 1'b0, 5'd0, 1'b0, 32'd3);
        st.slots[5] = uop(ADD, 5'd7, 5'd8, 1'b1, 5'd0, 1'b0, 32'd4);
        st.slots[6] = uop(ADD, 5'd9, 5'd0, 1'b0, 5'd0, 1'b0, 32'd5);
        st.slots[7] = uop(ADD, 5'd9, 5'd9, 1'b1, 5'd0, 1'b0, 32'd6);
        push(st);
        push_empty(10);
    endtask

    // FOLD_ENABLE changes in mid-traffic, one bit at a time
    task automatic test_enable();
        g_src_low = 1;
        g_src_high = 10;
        g_dst_low = 1;
        g_dst_high = 10;
        g_chain = 40;
        g_valid = 90;
        g_other = 4;
        retire_burst = 2;
        mode = MODE_RANDOM;
        wait_cycles(30);
        /* verilator unroll_disable */
        for (int b = 0; b < 4; b++) begin
            $display("cycle %0d: clear enable bit %0d", cycle, b);
            set_enable(~(4'(1 << b)));
            wait_cycles(40);
            csr_read(4'd0, {28'd0, ~(4'(1 << b))}, 1'b1);
            wait_cycles(20);
            $display("cycle %0d: set enable bit %0d", cycle, b);
            set_enable(4'hF);
            wait_cycles(40);
        end
        $display("cycle %0d: enable patterns", cycle);
        set_enable(4'h0);
        wait_cycles(30);
        set_enable(4'h5);
        wait_cycles(30);
        set_enable(4'hA);
        wait_cycles(30);
        csr_read(4'd0, 32'hA, 1'b1);
        set_enable(4'h3);
        wait_cycles(30);
        set_enable(4'hF);
        wait_cycles(30);
        mode = MODE_IDLE;
    endtask

    // Counters read and written while the traffic is idle
    task automatic test_counters();
        wait_cycles(12);
        csr_read(4'd1, 32'd0, 1'b1);
        csr_read(4'd2, 32'd0, 1'b1);
        csr_read(4'd0, 32'hF, 1'b1);
        test_branch_materialize();

        $display("cycle %0d: traffic for the counters", cycle);
        g_src_low = 1;
        g_src_high = 5;
        g_dst_low = 1;
        g_dst_high = 5;
        g_valid = 90;
        g_other = 5;
        mode = MODE_RANDOM;
        wait_cycles(150);
        mode = MODE_IDLE;
        wait_cycles(12);
        csr_read(4'd1, exp_fold_count, 1'b1);
        csr_read(4'd2, exp_clear_count, 1'b1);
        $display("cycle %0d: FOLD_COUNT %0d CLEAR_COUNT %0d", cycle, exp_fold_count, exp_clear_count);

        $display("cycle %0d: counters written near wrap", cycle);
        csr_write_value(4'd1, 32'hFFFF_FFF0);
        csr_write_value(4'd2, 32'hFFFF_FFFC);
        csr_read(4'd1, 32'hFFFF_FFF0, 1'b1);
        csr_read(4'd2, 32'hFFFF_FFFC, 1'b1);
        mode = MODE_RANDOM;
        wait_cycles(60);
        mode = MODE_IDLE;
        wait_cycles(12);
        csr_read(4'd1, exp_fold_count, 1'b1);
        csr_read(4'd2, exp_clear_count, 1'b1);

        $display("cycle %0d: reserved registers", cycle);
        /* verilator unroll_disable */
        for (int a = 3; a < 16; a++) begin
            csr_write_value(4'(a), rnd());
            csr_read(4'(a), 32'd0, 1'b1);
        end
        csr_read(4'd1, exp_fold_count, 1'b1);
        csr_write_value(4'd0, 32'hFFFF_FFF6);
        csr_read(4'd0, 32'h6, 1'b1);
        csr_write_value(4'd0, 32'h0000_000F);
        csr_read(4'd0, 32'hF, 1'b1);
        csr_write_value(4'd1, 32'd0);
        csr_write_value(4'd2, 32'd0);
        mode = MODE_RANDOM;
        wait_cycles(40);
        mode = MODE_IDLE;
        wait_cycles(12);
        csr_read(4'd1, exp_fold_count, 1'b1);
        csr_read(4'd2, exp_clear_count, 1'b1);

        // Access the counters while they count, each request raised as soon as csr_ack is low
        $display("cycle %0d: back-to-back counter accesses in traffic", cycle);
        g_src_low = 1;
        g_src_high = 8;
        g_dst_low = 1;
        g_dst_high = 8;
        g_valid = 100;
        g_constant = 40;
        mode = MODE_RANDOM;
        wait_cycles(20);
        /* verilator unroll_disable */
        for (int n = 0; n < 6; n++) begin
            csr_read_model(4'd1);
            csr_read_model(4'd2);
            csr_write_now(4'(1 + n % 2), 32'(n) << (5 * n));
            csr_read_model(4'(1 + n % 2));
            csr_read_model(4'd0);
        end
        mode = MODE_IDLE;
        wait_cycles(12);
        csr_read(4'd1, exp_fold_count, 1'b1);
        csr_read(4'd2, exp_clear_count, 1'b1);
    endtask

    // Folded branches ahead of an overwrite, with the counters from reset
    task automatic test_branch_materialize();
        step_t st;

        // Jump-and-link to x1, then an overwrite of x1
        $display("cycle %0d: folded jump ahead of an overwrite", cycle);
        st = empty_step();
        st.slots[0] = uop(ADD, 5'd1, 5'd0, 1'b0, 5'd0, 1'b0, 32'h0000_1004);
        st.slots[0].branch = 1'b1;
        st.slots[1] = uop(ADD, 5'd1, 5'd0, 1'b0, 5'd0, 1'b0, 32'h0000_0077);
        st.check_outputs = 1'b1;
        st.outputs.valid = 8'h03;
        st.outputs.folded = 8'h03;
        st.outputs.materialize = 8'h03;
        st.outputs.value[0] = 32'h0000_1004;
        st.outputs.value[1] = 32'h0000_0077;
        push(st);
        push_empty(10);
        wait_queue();
        csr_read(4'd1, 32'd2, 1'b1);
        csr_read(4'd2, 32'd0, 1'b1);

        // Add an overwritten pair of x2 between the jump and the overwrite
        $display("cycle %0d: folded jump with folded slots before the overwrite", cycle);
        st = empty_step();
        st.slots[0] = uop(ADD, 5'd1, 5'd0, 1'b0, 5'd0, 1'b0, 32'h0000_2008);
        st.slots[0].branch = 1'b1;
        st.slots[1] = uop(ADD, 5'd2, 5'd0, 1'b0, 5'd0, 1'b0, 32'h0000_0010);
        st.slots[2] = uop(ADD, 5'd2, 5'd2, 1'b1, 5'd0, 1'b0, 32'h0000_0005);
        st.slots[3] = uop(ADD, 5'd1, 5'd0, 1'b0, 5'd0, 1'b0, 32'h0000_0077);
        st.check_outputs = 1'b1;
        st.outputs.valid = 8'h0F;
        st.outputs.folded = 8'h0F;
        st.outputs.materialize = 8'h0D;
        st.outputs.value[0] = 32'h0000_2008;
        st.outputs.value[1] = 32'h0000_0010;
        st.outputs.value[2] = 32'h0000_0015;
        st.outputs.value[3] = 32'h0000_0077;
        push(st);
        push_empty(10);
        wait_queue();
        csr_read(4'd1, 32'd6, 1'b1);
        csr_read(4'd2, 32'd1, 1'b1);

        // A writer that may trap still loses its flag, because it never retires when it traps
        $display("cycle %0d: folded writer that may trap ahead of an overwrite", cycle);
        st = empty_step();
        st.slots[0] = uop(ADD, 5'd1, 5'd0, 1'b0, 5'd0, 1'b0, 32'h0000_0300);
        st.slots[0].trap = 1'b1;
        st.slots[1] = uop(ADD, 5'd1, 5'd0, 1'b0, 5'd0, 1'b0, 32'h0000_0044);
        st.check_outputs = 1'b1;
        st.outputs.valid = 8'h03;
        st.outputs.folded = 8'h03;
        st.outputs.materialize = 8'h02;
        st.outputs.value[0] = 32'h0000_0300;
        st.outputs.value[1] = 32'h0000_0044;
        push(st);
        push_empty(10);
        wait_queue();
        csr_read(4'd1, 32'd8, 1'b1);
        csr_read(4'd2, 32'd2, 1'b1);
        if (outputs_by_cycle.size() != 0) begin
            fail($sformatf("%0d directed groups never reached dsp_*", outputs_by_cycle.size()));
        end
    endtask

    // Write at once, clear of the cfg_clk edges
    task automatic csr_write_now(input bit [3:0] addr, input bit [31:0] value);
        realtime since;
        since = $realtime - last_cfg_edge;
        if (since < 0.3 || since > 4.7) begin
            #(0.6);
        end
        raise_request(1'b1, addr, value);
        wait_ack(1'b1);
        if (csr_rdata !== 32'h0) begin
            fail($sformatf("write to register %0d returned %h", addr, csr_rdata));
        end
        csr_req = 1'b0;
        wait_ack(1'b0);
        $display("cycle %0d: wrote register %0d = %h", cycle, addr, value);
    endtask

    // Retirement writes to every row in each cycle of a window
    function automatic step_t with_retire(step_t st, int tag);
        st.has_retire = 1'b1;
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            st.retire_valid[s] = 1'b1;
            st.retire_rd[s] = 5'(8 * (s / 2) + 1 + ((tag * 2 + s % 2) % 7));
            st.retire_known[s] = chance(85);
            st.retire_value[s] = rnd();
        end
        return st;
    endfunction

    // Reads of x1 to x23 that write nothing
    task automatic push_probe();
        step_t st;
        /* verilator unroll_disable */
        for (int group = 0; group < 3; group++) begin
            st = empty_step();
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                if (group * 8 + s + 1 <= 23) begin
                    st.slots[s] = uop(ADD, 5'(group * 8 + s + 1), 5'(group * 8 + s + 1), 1'b1, 5'd0, 1'b0, 32'd0);
                    st.slots[s].write = 1'b0;
                end
            end
            push(st);
        end
    endtask

    // One recovery scenario with pulses at the given offsets
    task automatic recovery_case(int second);
        step_t st;
        int    last;
        last = (second >= 0) ? second : 0;
        /* verilator unroll_disable */
        for (int i = 0; i < 12; i++) begin
            push(random_step());
        end
        /* verilator unroll_disable */
        for (int k = 0; k <= last + 3; k++) begin
            st = with_retire(random_step(), k);
            st.recover = (k == 0) || (k == second);
            push(st);
        end
        /* verilator unroll_disable */
        for (int k = last + 4; k <= last + 6; k++) begin
            push(random_step());
        end
        push_probe();
        /* verilator unroll_disable */
        for (int i = 0; i < 10; i++) begin
            push(random_step());
        end
        wait_queue();
    endtask

    task automatic test_recovery();
        int seconds [9];
        seconds = '{-1, 1, 2, 3, 5, 6, 7, 4, -1};
        g_src_low = 1;
        g_src_high = 31;
        g_dst_low = 24;
        g_dst_high = 31;
        g_valid = 90;
        g_chain = 25;
        g_other = 4;
        retire_burst = 4;
        retire_low = 0;
        retire_high = 31;
        mode = MODE_RANDOM;
        wait_cycles(40);
        /* verilator unroll_disable */
        for (int n = 0; n < 9; n++) begin
            $display("cycle %0d: recovery, second pulse at %0d", cycle, seconds[n]);
            recovery_case(seconds[n]);
        end

        // Flush groups of foldable work in flight
        $display("cycle %0d: trap-style flush with younger folded groups", cycle);
        workload_reset();
        /* verilator unroll_disable */
        for (int i = 0; i < 20; i++) begin
            push(workload_step());
        end
        st_flush();
        wait_queue();

        $display("cycle %0d: random recoveries", cycle);
        g_dst_low = 1;
        g_recover = 30;
        wait_cycles(800);
        g_recover = 0;
        mode = MODE_IDLE;
    endtask

    task automatic st_flush();
        step_t st;
        st = with_retire(workload_step(), 1);
        st.recover = 1'b1;
        push(st);
        /* verilator unroll_disable */
        for (int i = 0; i < 12; i++) begin
            push(workload_step());
        end
        push_probe();
    endtask

    // Value retired to a register in the slot sweep, each bit flipped in the inverted pass
    function automatic bit [31:0] retire_pattern(int r, bit inverted);
        bit [31:0] v;
        v = (32'(r) * 32'h9E37_79B9) ^ 32'h5A3C_96E1;
        v = v ^ (v >> 11);
        return inverted ? ~v : v;
    endfunction

    // Retire x0..x31 over four cycles, register 8g + (s + rotation) mod 8 from slot s in cycle g
    task automatic push_retire_rows(int rotation, bit known, bit inverted, bit recover);
        step_t st;
        int    r;
        /* verilator unroll_disable */
        for (int g = 0; g < 4; g++) begin
            st = empty_step();
            st.has_retire = 1'b1;
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                r = 8 * g + (s + rotation) % 8;
                st.retire_valid[s] = 1'b1;
                st.retire_rd[s] = 5'(r);
                st.retire_known[s] = known;
                st.retire_value[s] = retire_pattern(r, inverted);
            end
            st.recover = recover && (g == 3);
            push(st);
        end
    endtask

    // Reads of x0..x31 that write nothing, register 8g + (t + rotation) mod 8 in slot t of group g
    task automatic push_table_readers(int rotation, bit known);
        step_t st;
        int    r;
        /* verilator unroll_disable */
        for (int g = 0; g < 4; g++) begin
            st = empty_step();
            /* verilator unroll_disable */
            for (int t = 0; t < 8; t++) begin
                r = 8 * g + (t + rotation) % 8;
                st.slots[t] = add_source(5'(rnd()), 5'(r), (g + t + rotation) % 2 == 1, 32'h0);
                st.slots[t].write = 1'b0;
                st.expect_folded[t] = known || (r == 0);
            end
            st.expect_mask = 8'hFF;
            push(st);
        end
    endtask

    // Recovery with no retirement write of its own, then readers of every register after the copy
    task automatic push_copy_probe(bit known);
        step_t st;
        st = empty_step();
        st.recover = 1'b1;
        push(st);
        push_empty(6);
        push_table_readers(0, known);
        push_empty(3);
    endtask

    // Every retirement slot writes every register, with a value, its complement and as unknown.
    // Each pass ends in a recovery, and the readers of the restored table sit in T + 7 to T + 10,
    // clear of the next pass's squash.
    task automatic test_retire_slots();
        string passes [3];
        passes = '{"values", "inverted values", "unknown"};
        mode = MODE_IDLE;
        retire_burst = 0;
        g_recover = 0;
        wait_queue();

        // Drain the queued random retirement writes
        while (retire_pending.size() > 0) begin
            wait_cycles(1);
        end
        push_empty(8);
        wait_queue();

        /* verilator unroll_disable */
        for (int rotation = 0; rotation < 8; rotation++) begin
            /* verilator unroll_disable */
            for (int pass = 0; pass < 3; pass++) begin
                $display("cycle %0d: retirement slot sweep, register 8g + j from slot (j - %0d) mod 8, %s", cycle,
                         rotation, passes[pass]);
                push_retire_rows(rotation, pass != 2, pass == 1, 1'b1);
                push_empty(6);
                push_table_readers(rotation, pass != 2);
                push_empty(3);
                wait_queue();
            end
        end
        push_empty(8);
        wait_queue();
    endtask

    // Core reset alone must leave every retirement-side entry unknown for the next recovery copy
    task automatic test_reset_table();
        step_t st;

        // Copy the table left by the power-up reset
        push_empty(4);
        $display("cycle %0d: recovery copy after the power-up reset", cycle);
        push_copy_probe(1'b0);
        wait_queue();

        // Fill the table with known values and copy it
        $display("cycle %0d: known retirement writes to x1..x31, then a recovery copy", cycle);
        push_retire_rows(0, 1'b1, 1'b0, 1'b1);
        push_empty(6);
        push_table_readers(0, 1'b1);
        push_empty(3);
        wait_queue();

        // Pulse the core reset alone, with no retirement write near either edge. The readers above
        // must leave dsp_* first, since a reset falling in cycle n drops groups from n - 4 on.
        push_empty(6);
        $display("cycle %0d: core reset alone with the table full", cycle);
        st = empty_step();
        st.drive_reset = 1'b1;
        st.reset_level = 1'b0;
        push(st);
        push_empty(10);
        st = empty_step();
        st.drive_reset = 1'b1;
        st.reset_level = 1'b1;
        push(st);
        push_empty(6);
        wait_queue();
        enable_shadow = 4'hF;

        // Copy again with no retirement write since the reset
        $display("cycle %0d: recovery copy after the core reset", cycle);
        push_copy_probe(1'b0);
        wait_queue();
    endtask

    // Raise csr_req at once, clear of the cfg_clk edges
    task automatic raise_request(input bit write, input bit [3:0] addr, input bit [31:0] wdata);
        csr_write = write;
        csr_addr = addr;
        csr_wdata = wdata;
        csr_req = 1'b1;
    endtask

    task automatic wait_ack(bit level);
        int waited;
        waited = 0;
        while (csr_ack !== level && waited < 60) begin
            @(posedge cfg_clk);
            #(1.0);
            waited++;
        end
        if (csr_ack !== level) begin
            fail($sformatf("csr_ack did not reach %b", level));
        end
    endtask

    // Read at once, clear of the cfg_clk edges
    task automatic csr_read_now(input bit [3:0] addr, input bit [31:0] expected);
        realtime   since;
        bit [31:0] value;
        since = $realtime - last_cfg_edge;
        if (since < 0.3 || since > 4.7) begin
            #(0.6);
        end
        raise_request(1'b0, addr, rnd());
        wait_ack(1'b1);
        value = csr_rdata;
        csr_req = 1'b0;
        wait_ack(1'b0);
        $display("cycle %0d: read register %0d = %h", cycle, addr, value);
        if (value !== expected) begin
            fail($sformatf("register %0d read %h, expected %h", addr, value, expected));
        end
    endtask

    // Set distinct values before a reset case
    task automatic seed_registers();
        set_enable(4'h6);
        csr_write_value(4'd1, 32'h1234);
        csr_write_value(4'd2, 32'h55);
    endtask

    task automatic core_reset_pulse(int low_cycles);
        rst_n = 1'b0;
        wait_cycles(low_cycles);
        rst_n = 1'b1;
    endtask

    // Read FOLD_COUNT with core reset falling at an offset in ns from the request
    task automatic read_against_reset(real offset, bit [31:0] expected, bit either);
        bit [31:0] value;
        seed_registers();
        @(posedge cfg_clk);
        #(1.0);
        if (offset < 0) begin
            rst_n = 1'b0;
            #(-offset);
            raise_request(1'b0, 4'd1, rnd());
        end else begin
            raise_request(1'b0, 4'd1, rnd());
            #(offset);
            rst_n = 1'b0;
        end
        alt_read_ok = either;
        alt_read_value = (expected == 32'h1234) ? 32'h0 : 32'h1234;
        fork
            begin
                wait_ack(1'b1);
                value = csr_rdata;
                csr_req = 1'b0;
                wait_ack(1'b0);
            end
            begin
                wait_cycles(25);
                rst_n = 1'b1;
            end
        join
        alt_read_ok = 1'b0;
        enable_shadow = 4'hF;
        $display("cycle %0d: read against core reset at %0.1f ns gave %h", cycle, offset, value);
        if (!(value === expected || (either && (value === 32'h1234 || value === 32'h0)))) begin
            fail($sformatf("read against core reset gave %h, expected %h", value, expected));
        end
        wait_cycles(10);
    endtask

    task automatic test_reset();
        bit [31:0] value;

        // Core reset alone in mid-traffic, with groups and retirement writes every cycle
        g_src_low = 1;
        g_src_high = 31;
        g_dst_low = 24;
        g_dst_high = 31;
        g_valid = 100;
        g_other = 3;
        retire_burst = 8;
        seed_registers();
        mode = MODE_RANDOM;
        wait_cycles(20);
        $display("cycle %0d: core reset in mid-traffic", cycle);
        /* verilator unroll_disable */
        for (int n = 0; n < 3; n++) begin
            rst_n = 1'b0;
            /* verilator unroll_disable */
            for (int k = 0; k < 12 + n; k++) begin
                step_queue.push_back(with_retire(random_step(), k));
            end
            wait_queue();
            rst_n = 1'b1;
            /* verilator unroll_disable */
            for (int k = 0; k < 8; k++) begin
                step_queue.push_back(with_retire(random_step(), k + 3));
            end
            enable_shadow = 4'hF;
            wait_cycles(3);
            csr_read_now(4'd0, 32'hF);
            wait_queue();
            /* verilator unroll_disable */
            for (int k = 0; k < 12; k++) begin
                push(random_step());
            end
            st_recover_probe();
            wait_queue();
            seed_registers();
        end

        // Register reads at each phase of the handshake against a core reset
        mode = MODE_IDLE;
        wait_cycles(12);
        $display("cycle %0d: reads against core reset", cycle);
        read_against_reset(-2.0, 32'h0, 1'b0);
        read_against_reset(1.0, 32'h0, 1'b0);
        read_against_reset(3.0, 32'h0, 1'b1);
        read_against_reset(4.0, 32'h1234, 1'b1);
        read_against_reset(5.5, 32'h1234, 1'b0);
        read_against_reset(12.0, 32'h1234, 1'b0);
        read_against_reset(22.0, 32'h1234, 1'b0);
        read_against_reset(27.0, 32'h1234, 1'b0);
        read_against_reset(36.0, 32'h1234, 1'b0);

        // Register-port reset alone in mid-traffic
        seed_registers();
        mode = MODE_RANDOM;
        g_dst_low = 1;
        $display("cycle %0d: register-port reset in mid-traffic", cycle);
        @(posedge cfg_clk);
        #(1.3);
        cfg_rst_n = 1'b0;
        repeat (5) @(posedge cfg_clk);
        #(1.3);
        cfg_rst_n = 1'b1;
        repeat (3) @(posedge cfg_clk);
        #(0.6);
        csr_read_now(4'd0, 32'h6);

        // Write cut after the core performed it
        $display("cycle %0d: write cut by register-port reset after the access", cycle);
        avoid_bits = 4'h4;
        @(posedge cfg_clk);
        #(1.0);
        raise_request(1'b1, 4'd0, 32'h2);
        #(7.5);
        cfg_rst_n = 1'b0;
        repeat (3) @(posedge cfg_clk);
        #(1.0);
        csr_req = 1'b0;
        repeat (3) @(posedge cfg_clk);
        #(1.3);
        cfg_rst_n = 1'b1;
        repeat (3) @(posedge cfg_clk);
        #(0.6);
        csr_read_now(4'd0, 32'h2);
        enable_shadow = 4'h2;

        // Write dropped before the core performed it
        $display("cycle %0d: write dropped by register-port reset before the access", cycle);
        avoid_bits = 4'h5;
        @(posedge cfg_clk);
        #(1.0);
        raise_request(1'b1, 4'd0, 32'h7);
        #(0.5);
        cfg_rst_n = 1'b0;
        repeat (3) @(posedge cfg_clk);
        #(1.0);
        csr_req = 1'b0;
        repeat (3) @(posedge cfg_clk);
        #(1.3);
        cfg_rst_n = 1'b1;
        repeat (3) @(posedge cfg_clk);
        #(0.6);
        avoid_bits = 4'h5;
        csr_read_now(4'd0, 32'h2);
        set_enable(4'hF);
        wait_cycles(20);

        // Core reset against the recovery copy
        $display("cycle %0d: core reset against the recovery copy", cycle);
        copy_reset_sweep(-3);
        mode = MODE_IDLE;
    endtask

    task automatic st_recover_probe();
        step_t st;
        st = random_step();
        st.recover = 1'b1;
        push(st);
        /* verilator unroll_disable */
        for (int i = 0; i < 6; i++) begin
            push(random_step());
        end
        push_probe();
    endtask

    // Constrained-random traffic with recoveries, enable changes and counter reads
    task automatic test_random();
        bit [3:0] value;
        /* verilator unroll_disable */
        for (int phase = 0; phase < 10; phase++) begin
            g_src_low = (phase % 2 == 0) ? 1 : 20;
            g_src_high = (phase % 3 == 0) ? 6 : 31;
            g_dst_low = g_src_low;
            g_dst_high = g_src_high;
            g_valid = 60 + below(41);
            g_chain = below(60);
            g_x0 = below(10);
            g_use1 = 70 + below(31);
            g_use2 = below(80);
            g_write = 70 + below(31);
            g_branch = below(15);
            g_trap = below(15);
            g_other = below(15);
            g_recover = below(20);
            g_constant = 5 + below(25);
            retire_burst = below(9);
            retire_low = 0;
            retire_high = 31;
            mode = MODE_RANDOM;
            $display("cycle %0d: random phase %0d", cycle, phase);
            wait_cycles(150);
            value = 4'(rnd());
            set_enable(value);
            wait_cycles(100);
            set_enable(4'hF);
            wait_cycles(60);

            // Read the counters while idle
            mode = MODE_IDLE;
            g_recover = 0;
            wait_cycles(12);
            csr_read(4'd1, exp_fold_count, 1'b1);
            csr_read(4'd2, exp_clear_count, 1'b1);
        end
    endtask

    // Value of one register in one lane rotation of the table sweep
    function automatic bit [31:0] sweep_value(int rotation, int r, bit inverted);
        bit [31:0] v;
        v = (32'(r) * 32'h9E37_79B9) ^ (32'(rotation + 1) * 32'h85EB_CA6B);
        v = v ^ (v >> 15) ^ (32'(r) << 27);
        return inverted ? ~v : v;
    endfunction

    // Every slot reads x1..x31 from its own table, each entry written by every lane in turn
    task automatic test_table();
        step_t st;
        int    round;
        int    r;
        bit    via_rs2;
        /* verilator unroll_disable */
        for (int rotation = 0; rotation < 8; rotation++) begin
            /* verilator unroll_disable */
            for (int variant = 0; variant < 3; variant++) begin
                round = 3 * rotation + variant;
                $display("cycle %0d: table sweep, lane rotation %0d, %s", cycle, rotation,
                         (variant == 2) ? "unknown entries" : (variant == 1) ? "inverted values" : "values");

                // Write register 8g + j + 1 from slot (j + rotation) mod 8
                /* verilator unroll_disable */
                for (int g = 0; g < 4; g++) begin
                    st = empty_step();
                    /* verilator unroll_disable */
                    for (int s = 0; s < 8; s++) begin
                        r = 8 * g + ((s - rotation + 8) % 8) + 1;
                        if (r <= 31) begin
                            st.slots[s] = uop((variant == 2) ? OTHER : ADD, 5'(r), 5'(rnd()), 1'b0, 5'(rnd()), 1'b0,
                                              sweep_value(rotation, r, variant == 1));
                        end
                    end
                    push(st);
                end
                push_empty(6);

                // Read every register once in every slot, through rs1 and rs2 in alternate rounds
                /* verilator unroll_disable */
                for (int m = 0; m < 31; m++) begin
                    st = empty_step();
                    /* verilator unroll_disable */
                    for (int t = 0; t < 8; t++) begin
                        r = (m + t + 24) % 31 + 1;
                        via_rs2 = (round + t + m) % 2 == 1;
                        st.slots[t] = uop(ADD, 5'(rnd()), via_rs2 ? 5'(rnd()) : 5'(r), !via_rs2, 5'(r), via_rs2,
                                          via_rs2 ? rnd() : 32'h0);
                        st.slots[t].write = 1'b0;
                    end
                    st.expect_mask = 8'hFF;
                    st.expect_folded = (variant == 2) ? 8'h00 : 8'hFF;
                    push(st);
                end
                wait_queue();
            end
        end
    endtask

    // Reads of x1 to x31 that write nothing, through rs1 in even slots and rs2 in odd ones
    task automatic push_probe_all();
        step_t st;
        int    r;
        /* verilator unroll_disable */
        for (int group = 0; group < 4; group++) begin
            st = empty_step();
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                r = group * 8 + s + 1;
                if (r <= 31) begin
                    st.slots[s] = uop(ADD, 5'(r), 5'(r), s % 2 == 0, 5'(r), s % 2 == 1, 32'd0);
                    st.slots[s].write = 1'b0;
                end
            end
            push(st);
        end
    endtask

    // Core reset pulse cutting into a recovery copy, with retirement writes and traffic at once
    task automatic copy_reset_case(int offset, int low_cycles, bit traffic);
        step_t st;
        $display("cycle %0d: core reset %0d cycles low at %0d from a recovery, traffic %0d", cycle, low_cycles,
                 offset, traffic);
        /* verilator unroll_disable */
        for (int k = -8; k <= offset + low_cycles + 8; k++) begin
            st = (traffic || k < offset) ? random_step() : empty_step();
            st = with_retire(st, k + 8);
            st.recover = (k == 0);
            if (k == offset || k == offset + low_cycles) begin
                st.drive_reset = 1'b1;
                st.reset_level = (k != offset);
            end
            push(st);
        end
        push_empty(traffic ? 0 : 6);
        push_probe_all();
        /* verilator unroll_disable */
        for (int k = 0; k < 8; k++) begin
            push(random_step());
        end
        push_empty(6);
        push_probe_all();
        wait_queue();
        enable_shadow = 4'hF;
    endtask

    // Offsets of the reset pulse from the recovery pulse, eight of them from the first
    task automatic copy_reset_sweep(int first);
        int saved_low;
        int saved_high;
        saved_low = g_dst_low;
        saved_high = g_dst_high;
        g_dst_low = 24;
        g_dst_high = 31;
        /* verilator unroll_disable */
        for (int low = 1; low <= 3; low++) begin
            /* verilator unroll_disable */
            for (int offset = first; offset < first + 8; offset++) begin
                copy_reset_case(offset, low, (offset + low) % 2 == 0);
            end
        end
        g_dst_low = saved_low;
        g_dst_high = saved_high;
    endtask

    // Read a register, checked against the model's value at the access
    task automatic csr_read_model(input bit [3:0] addr);
        realtime   since;
        bit [31:0] value;
        since = $realtime - last_cfg_edge;
        if (since < 0.3 || since > 4.7) begin
            #(0.6);
        end
        raise_request(1'b0, addr, rnd());
        wait_ack(1'b1);
        value = csr_rdata;
        csr_req = 1'b0;
        wait_ack(1'b0);
        $display("cycle %0d: read register %0d = %h, model %h", cycle, addr, value, exp_rdata);
        if (value !== exp_rdata) begin
            fail($sformatf("register %0d read %h, model %h", addr, value, exp_rdata));
        end
    endtask

    // Resets from the pins, with the synchronizers bypassed
    task automatic test_testmode();
        step_t st;
        g_src_low = 1;
        g_src_high = 31;
        g_dst_low = 1;
        g_dst_high = 31;
        g_valid = 100;
        g_other = 3;
        retire_burst = 8;
        seed_registers();
        mode = MODE_RANDOM;
        wait_cycles(20);

        // Pulse the core reset for one to four cycles in mid-traffic
        /* verilator unroll_disable */
        for (int low = 1; low <= 4; low++) begin
            $display("cycle %0d: test-mode core reset, %0d cycles low", cycle, low);
            /* verilator unroll_disable */
            for (int k = 0; k <= low + 8; k++) begin
                st = with_retire(random_step(), k);
                if (k == 0 || k == low) begin
                    st.drive_reset = 1'b1;
                    st.reset_level = (k != 0);
                end
                push(st);
            end
            wait_queue();
            enable_shadow = 4'hF;
            csr_read_now(4'd0, 32'hF);
            csr_read_model(4'd1);
            /* verilator unroll_disable */
            for (int k = 0; k < 10; k++) begin
                push(random_step());
            end
            st_recover_probe();
            wait_queue();
            seed_registers();
        end

        // Cut recovery copies with the shorter reset path
        $display("cycle %0d: test-mode core reset against the recovery copy", cycle);
        copy_reset_sweep(-1);

        // Read against a core reset at several phases of the handshake
        mode = MODE_IDLE;
        wait_cycles(12);
        /* verilator unroll_disable */
        for (int n = 0; n < 6; n++) begin
            seed_registers();
            // Keep both steps clear of the clk and cfg_clk edges
            @(posedge cfg_clk);
            #(1.0 + 1.2 * n);
            $display("cycle %0d: test-mode read against core reset, phase %0d", cycle, n);
            raise_request(1'b0, 4'd1, rnd());
            #(0.1 + 0.7 * n);
            rst_n = 1'b0;
            fork
                begin
                    wait_ack(1'b1);
                    csr_req = 1'b0;
                    wait_ack(1'b0);
                end
                begin
                    wait_cycles(3 + n);
                    rst_n = 1'b1;
                end
            join
            enable_shadow = 4'hF;
            wait_cycles(6);
            csr_read_model(4'd1);
            csr_read_model(4'd0);
        end

        // Register-port reset in mid-traffic
        seed_registers();
        mode = MODE_RANDOM;
        $display("cycle %0d: test-mode register-port reset in mid-traffic", cycle);
        @(posedge cfg_clk);
        #(1.3);
        cfg_rst_n = 1'b0;
        @(posedge cfg_clk);
        #(1.3);
        cfg_rst_n = 1'b1;
        @(posedge cfg_clk);
        #(0.6);
        csr_read_now(4'd0, 32'h6);
        mode = MODE_IDLE;

        // Cut writes at each phase, with no traffic so that either outcome is legal
        /* verilator unroll_disable */
        for (int n = 0; n < 8; n++) begin
            $display("cycle %0d: test-mode write cut by register-port reset, phase %0d", cycle, n);
            @(posedge cfg_clk);
            #(1.0);
            raise_request(1'b1, 4'd2, 32'(n + 100));
            #(0.5 + 1.5 * n);
            cfg_rst_n = 1'b0;
            @(posedge cfg_clk);
            #(1.0);
            csr_req = 1'b0;
            @(posedge cfg_clk);
            #(1.3);
            cfg_rst_n = 1'b1;
            @(posedge cfg_clk);
            #(0.6);
            csr_read_model(4'd2);
        end

        // Leave test mode and reset through the synchronizers again
        $display("cycle %0d: leave test mode", cycle);
        test_mode = 1'b0;
        mode = MODE_RANDOM;
        wait_cycles(10);
        /* verilator unroll_disable */
        for (int k = 0; k <= 12; k++) begin
            st = with_retire(random_step(), k);
            if (k == 0 || k == 2) begin
                st.drive_reset = 1'b1;
                st.reset_level = (k != 0);
            end
            push(st);
        end
        wait_queue();
        enable_shadow = 4'hF;
        csr_read_now(4'd0, 32'hF);
        st_recover_probe();
        wait_queue();
        mode = MODE_IDLE;
    endtask

    // Register some steps after r, wrapping within x1..x31
    function automatic bit [4:0] reg_after(int r, int steps);
        return 5'((r - 1 + steps) % 31 + 1);
    endfunction

    // Word add of one source and an immediate, through rs1 or rs2
    function automatic uop_t add_source(bit [4:0] rd, bit [4:0] rs, bit via_rs2, bit [31:0] imm);
        uop_t u;
        if (via_rs2) begin
            u = uop(ADDW, rd, 5'(rnd()), 1'b0, rs, 1'b1, rnd());
        end else begin
            u = uop(ADDW, rd, rs, 1'b1, 5'(rnd()), 1'b0, imm);
        end
        return u;
    endfunction

    // One window source read in slot t, with a chain that ends at level 3
    task automatic window_case(int t, int r, int distance, int level, int n);
        step_t    st;
        int       b;
        int       lane;
        int       other_slot;
        int       chain;
        bit       via_rs2;
        bit [4:0] other;
        bit [4:0] result;
        b = (level - distance + 1 > 0) ? level - distance + 1 : 0;
        lane = level + (n / 8) % (8 - level);
        via_rs2 = ((n >> 1) ^ (n >> 3)) & 1;
        other = reg_after(r, 4);
        other_slot = (lane < 7) ? lane + 1 : lane - level - 1;

        // Write r at the chosen level in the chosen lane, and a level-0 operand beside it
        st = empty_step();
        /* verilator unroll_disable */
        for (int i = 0; i <= level; i++) begin
            if (i == 0) begin
                st.slots[lane - level] = uop(ADDW, (level == 0) ? 5'(r) : reg_after(r, 8 * level), 5'd0, 1'b0,
                                             5'd0, 1'b0, rnd());
            end else begin
                st.slots[lane - level + i] = add_source((i == level) ? 5'(r) : reg_after(r, 8 * (level - i)),
                                                        reg_after(r, 8 * (level - i + 1)), ((n >> 3) + i) % 2 == 1, rnd());
            end
        end
        st.slots[other_slot] = uop(ADDW, other, 5'd0, 1'b0, 5'd0, 1'b0, rnd());
        push(st);
        push_empty(distance - 1);

        // Read r and the operand in slot t, then chain on it up to level 3
        st = empty_step();
        result = reg_after(r, 12);
        st.slots[t] = uop(ADDW, result, via_rs2 ? other : 5'(r), 1'b1, via_rs2 ? 5'(r) : other, 1'b1, rnd());
        chain = (t + 3 - b > 7) ? 7 - t : 3 - b;
        /* verilator unroll_disable */
        for (int i = 1; i <= chain; i++) begin
            st.slots[t + i] = add_source(reg_after(result, 3 * i), reg_after(result, 3 * (i - 1)),
                                         ((n >> 3) + t + i) % 2 == 0, rnd());
        end
        st.expect_mask = 8'(((1 << (chain + 1)) - 1) << t);
        st.expect_folded = st.expect_mask;
        push(st);

        // Read the reader's result in every slot at distances 1 and 2, so that every tile uses its level
        /* verilator unroll_disable */
        for (int follow = 0; follow < 2; follow++) begin
            st = empty_step();
            /* verilator unroll_disable */
            for (int u = 0; u < 8; u++) begin
                st.slots[u] = add_source(5'(rnd()), result, (u + (n >> 3) + follow) % 2 == 1, rnd());
                st.slots[u].write = 1'b0;
            end
            st.expect_mask = 8'hFF;
            st.expect_folded = 8'hFF;
            push(st);
        end
    endtask

    // Every slot reads every register from writers of every level at distances 1 and 2
    task automatic test_window();
        int n;
        n = 0;
        /* verilator unroll_disable */
        for (int distance = 1; distance <= 2; distance++) begin
            /* verilator unroll_disable */
            for (int level = 0; level < 4; level++) begin
                $display("cycle %0d: window sweep, writer level %0d at distance %0d", cycle, level, distance);
                /* verilator unroll_disable */
                for (int r = 1; r <= 31; r++) begin
                    /* verilator unroll_disable */
                    for (int t = 0; t < 8; t++) begin
                        window_case(t, r, distance, level, n);
                        n++;
                    end
                    wait_queue();
                end
            end
        end
    endtask

    // Two slots of one group write each register, and every slot reads it back from the window
    // and the table. The slot between the writers' numbers writes x0 with a third value, so that
    // a writer chosen by merging the two slot numbers reads a wrong lane.
    task automatic test_double_writers();
        step_t st;
        int    lower;
        int    higher;
        int    r;
        $display("cycle %0d: two writers of one register in a group", cycle);
        /* verilator unroll_disable */
        for (int n = 0; n < 31; n++) begin
            r = n + 1;
            lower = (n % 3 == 0) ? 1 : (n % 3 == 1) ? 3 : 5;
            higher = lower + 1;
            st = empty_step();
            st.slots[lower] = uop(ADD, 5'(r), 5'd0, 1'b0, 5'd0, 1'b0, 32'hA5A5_0000 | 32'(r));
            st.slots[higher] = uop(ADD, 5'(r), 5'd0, 1'b0, 5'd0, 1'b0, 32'h0A0A_0000 | 32'(r << 8));
            st.slots[lower | higher] = uop(ADD, 5'd0, 5'd0, 1'b0, 5'd0, 1'b0, 32'h5050_0000 | 32'(r << 4));
            push(st);

            // Read r in every slot at distances 1 and 2, through rs1 and then rs2
            /* verilator unroll_disable */
            for (int distance = 1; distance <= 2; distance++) begin
                st = empty_step();
                /* verilator unroll_disable */
                for (int s = 0; s < 8; s++) begin
                    st.slots[s] = add_source(5'(rnd()), 5'(r), distance == 2, 32'(s));
                    st.slots[s].write = 1'b0;
                end
                st.expect_mask = 8'hFF;
                st.expect_folded = 8'hFF;
                push(st);
            end
        end
        push_empty(6);

        // Read every register in every slot from the table
        /* verilator unroll_disable */
        for (int m = 0; m < 31; m++) begin
            st = empty_step();
            /* verilator unroll_disable */
            for (int s = 0; s < 8; s++) begin
                st.slots[s] = add_source(5'(rnd()), 5'((m + s) % 31 + 1), (m + s) % 2 == 1, 32'h0);
                st.slots[s].write = 1'b0;
            end
            st.expect_mask = 8'hFF;
            st.expect_folded = 8'hFF;
            push(st);
        end
        wait_queue();
    endtask

    // Expect every valid slot of a group to fold
    function automatic step_t folding_all(step_t st);
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            st.expect_mask[s] = st.slots[s].valid;
        end
        st.expect_folded = st.expect_mask;
        return st;
    endfunction

    // Chain of in-group readers of one source, starting at a slot, each step an ADDW of the last result
    function automatic step_t add_chain(step_t st, int first, int length, bit [4:0] source, bit [4:0] rd [4], int n);
        bit [4:0] previous;
        previous = source;
        /* verilator unroll_disable */
        for (int m = 0; m < length; m++) begin
            st.slots[first + m] = add_source(rd[m], previous, (n + m) % 2 == 1, 32'(n + m + 1));
            previous = rd[m];
        end
        return st;
    endfunction

    // Two slots of one group write a register at different levels, the lower slot at the higher
    // level. Chains that read the register at distances 1 and 2 end exactly at level 3, so that a
    // bound taken from the lower slot's level leaves their last links at level 4.
    task automatic test_level_writers();
        step_t    st;
        int       level;
        int       n;
        int       starts [2];
        bit [4:0] rd [4];
        bit [4:0] last;
        $display("cycle %0d: two writers of one register at different levels", cycle);
        n = 0;
        /* verilator unroll_disable */
        for (int r = 1; r <= 31; r++) begin
            /* verilator unroll_disable */
            for (int lower = 1; lower < 7; lower++) begin
                /* verilator unroll_disable */
                for (int higher = lower + 1; higher < 8; higher++) begin
                    level = (lower < 3) ? lower : 3;

                    // Write r from the lower slot at its level and from the higher slot at level 0
                    st = empty_step();
                    last = 5'd0;
                    /* verilator unroll_disable */
                    for (int i = 0; i <= level; i++) begin
                        st.slots[lower - level + i] = add_source((i == level) ? 5'(r) : reg_after(r, 9 + i), last,
                                                                 (n + i) % 2 == 1, 32'(r + i));
                        last = reg_after(r, 9 + i);
                    end
                    st.slots[higher] = uop(ADD, 5'(r), 5'd0, 1'b0, 5'd0, 1'b0, 32'h3C00_0000 | 32'(r << 4 | lower));
                    push(folding_all(st));

                    // Read r through two chains at distance 1, then at distance 2
                    /* verilator unroll_disable */
                    for (int distance = 1; distance <= 2; distance++) begin
                        starts = ((n + distance) % 2 == 0) ? '{0, 4} : '{1, 5};
                        st = empty_step();
                        /* verilator unroll_disable */
                        for (int c = 0; c < 2; c++) begin
                            /* verilator unroll_disable */
                            for (int m = 0; m < 4; m++) begin
                                rd[m] = reg_after(r, 1 + 4 * c + m);
                            end
                            st = add_chain(st, starts[c], (starts[c] + 4 > 8) ? 8 - starts[c] : 4, 5'(r), rd, n + c);
                        end
                        push(folding_all(st));
                    end
                    n++;
                end
            end
            wait_queue();
        end
        push_empty(8);
        wait_queue();
    endtask

    // Chains in every slot on window writers of each level at distances 1 and 2, then every slot
    // reads each link back at distances 1 and 2. Each tile keeps its own view of every link's level
    // and candidacy, and only its own slot's reads show that view.
    task automatic test_chain_readback();
        step_t    st;
        int       bound;
        int       length;
        int       first;
        int       start;
        bit [4:0] rd [4];
        bit [4:0] last;
        /* verilator unroll_disable */
        for (int distance = 1; distance <= 2; distance++) begin
            /* verilator unroll_disable */
            for (int level = 0; level < 4; level++) begin
                $display("cycle %0d: chain readback, writer level %0d at distance %0d", cycle, level, distance);
                bound = (level - distance + 1 > 0) ? level - distance + 1 : 0;
                length = 4 - bound;
                /* verilator unroll_disable */
                for (int r = 1; r <= 31; r++) begin

                    // Write r at the level, from a chain that starts at a slot chosen by r
                    start = r % (8 - level);
                    st = empty_step();
                    last = 5'd0;
                    /* verilator unroll_disable */
                    for (int i = 0; i <= level; i++) begin
                        st.slots[start + i] = add_source((i == level) ? 5'(r) : reg_after(r, 20 + i), last,
                                                         (r + i) % 2 == 0, 32'h0500_0000 | 32'(r << 8 | i));
                        last = reg_after(r, 20 + i);
                    end
                    push(st);
                    push_empty(distance - 1);

                    // Chain on r up to level 3
                    first = (r * 3) % (9 - length);
                    /* verilator unroll_disable */
                    for (int m = 0; m < 4; m++) begin
                        rd[m] = reg_after(r, 1 + m);
                    end
                    st = add_chain(empty_step(), first, length, 5'(r), rd, r);
                    st.expect_mask = 8'(((1 << length) - 1) << first);
                    st.expect_folded = st.expect_mask;
                    push(st);

                    // Read two links in every slot, all links over the two groups
                    /* verilator unroll_disable */
                    for (int follow = 0; follow < 2; follow++) begin
                        st = empty_step();
                        /* verilator unroll_disable */
                        for (int u = 0; u < 8; u++) begin
                            st.slots[u] = uop(ADD, 5'(rnd()), rd[(u + r + 2 * follow) % length], 1'b1,
                                              rd[(u + r + 2 * follow + 1) % length], 1'b1, 32'h0);
                            st.slots[u].write = 1'b0;
                        end
                        st.expect_mask = 8'hFF;
                        st.expect_folded = 8'hFF;
                        push(st);
                    end
                end
                wait_queue();
            end
        end
        push_empty(8);
        wait_queue();
    endtask

    // Writers of every register that are a fold candidate, then not, then again, each read back in
    // every slot at distances 1 to 6. The candidacy held for distances 5 and 6 thus changes both ways
    // in every tile's entry, and only the tile's own slot shows it.
    task automatic test_window_candidacy();
        step_t    st;
        bit       candidate;
        int       writer;
        $display("cycle %0d: window candidacy, writers alternating between candidate and not", cycle);
        /* verilator unroll_disable */
        for (int r = 1; r <= 31; r++) begin
            /* verilator unroll_disable */
            for (int round = 0; round < 3; round++) begin
                candidate = (round != 1);
                writer = (r + 3 * round) % 8;

                // Write r from one slot, with a class that cannot fold in the middle round
                st = empty_step();
                st.slots[writer] = uop(candidate ? ADD : OTHER, 5'(r), 5'd0, 1'b0, 5'd0, 1'b0,
                                       32'h6C00_0000 | 32'(r << 8 | round));
                st.expect_mask[writer] = 1'b1;
                st.expect_folded[writer] = candidate;
                push(st);

                // Read r in every slot, each writing its own register so that the flag is checked
                /* verilator unroll_disable */
                for (int distance = 1; distance <= 6; distance++) begin
                    st = empty_step();
                    /* verilator unroll_disable */
                    for (int u = 0; u < 8; u++) begin
                        st.slots[u] = add_source(reg_after(r, 1 + u), 5'(r), (u + distance + round) % 2 == 1,
                                                 32'(16 * distance + u));
                    end
                    st.expect_mask = 8'hFF;
                    st.expect_folded = (candidate && (distance <= 2 || distance >= 5)) ? 8'hFF : 8'h00;
                    push(st);
                end
            end
            wait_queue();
        end
        push_empty(8);
        wait_queue();
    endtask

    // Value of one lane of a full writer group. Only the writer's lane has bit 30 clear, so that a
    // value merged from two lanes differs from the writer's.
    function automatic bit [31:0] lane_value(int r, int round, int lane, bit writer);
        if (writer) begin
            return 32'h0C00_0000 | 32'(r << 8) | 32'(round << 4) | 32'(lane);
        end
        return 32'h5000_0000 | 32'(lane << 24) | 32'(r << 12) | 32'(round << 8) | 32'(lane << 4);
    endfunction

    // Writers of every register in full groups, each read back in every slot at distances 1 to 6.
    // The other seven lanes of the writer's group fold with values of their own, so that every lane
    // of the networks, of N3 at the lookup and of the capture register holds a known value when the
    // writer's lane is picked. Each register is written twice by a writer that folds, from two slots,
    // once by a writer that cannot fold and once by a fold candidate whose result is not representable.
    task automatic test_full_window();
        step_t    st;
        int       writer;
        bit       folds;
        bit       forwarded;
        bit [3:0] kinds [4];
        int       offsets [4];
        kinds = '{ADD, OTHER, ADD, SUB};
        offsets = '{0, 3, 5, 6};
        /* verilator unroll_disable */
        for (int r = 1; r <= 31; r++) begin
            $display("cycle %0d: full-group window sweep, register x%0d, %0d forwarded distances", cycle, r,
                     model.WINDOW_DEPTH);
            /* verilator unroll_disable */
            for (int round = 0; round < 4; round++) begin
                writer = (r + offsets[round]) % 8;
                folds = (kinds[round] == ADD);

                // Write r from one slot and other registers from the other seven, all from constants.
                // The subtracting writer takes 0x80000000 from zero, which gives 2^31 and does not fit.
                st = empty_step();
                /* verilator unroll_disable */
                for (int s = 0; s < 8; s++) begin
                    st.slots[s] = uop(ADD, reg_after(r, 1 + s), 5'd0, 1'b0, 5'd0, 1'b0, lane_value(r, round, s, 1'b0));
                end
                st.slots[writer] = uop(kinds[round], 5'(r), 5'd0, 1'b0, 5'd0, 1'b0,
                                       (kinds[round] == SUB) ? 32'h8000_0000 : lane_value(r, round, writer, 1'b1));
                st = folding_all(st);
                st.expect_folded[writer] = folds;
                push(st);

                // Read r in every slot, each writing a register other than r
                /* verilator unroll_disable */
                for (int distance = 1; distance <= 6; distance++) begin
                    forwarded = (distance <= model.WINDOW_DEPTH) || (distance >= 5);
                    st = empty_step();
                    /* verilator unroll_disable */
                    for (int u = 0; u < 8; u++) begin
                        st.slots[u] = add_source(reg_after(r, 9 + u), 5'(r), (u + distance + round) % 2 == 1,
                                                 32'(16 * distance + u));
                    end
                    st.expect_mask = 8'hFF;
                    st.expect_folded = (folds && forwarded) ? 8'hFF : 8'h00;
                    push(st);
                end
            end
            wait_queue();
        end
        push_empty(8);
        wait_queue();
    endtask

    // Recovery while full folding groups fill every stage, after retirement writes that make every
    // restored entry known. Each tile's output register then holds a squashed folded result in the
    // flush cycle and a known restore entry in the copy cycles, neither of which may leave as folded.
    task automatic test_known_flush();
        step_t st;
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            $display("cycle %0d: flush of folding groups with known restore entries, case %0d", cycle, n);
            workload_reset();
            /* verilator unroll_disable */
            for (int i = 0; i < 12; i++) begin
                push(workload_step());
            end

            // Retire every register once over four cycles, row by row, the last with the pulse
            /* verilator unroll_disable */
            for (int row = 0; row < 4; row++) begin
                st = workload_step();
                st.has_retire = 1'b1;
                /* verilator unroll_disable */
                for (int s = 0; s < 8; s++) begin
                    st.retire_valid[s] = 1'b1;
                    st.retire_rd[s] = 5'(8 * row + s);
                    st.retire_known[s] = 1'b1;
                    st.retire_value[s] = 32'h7700_0000 | 32'(n << 8) | 32'(8 * row + s);
                end
                st.recover = (row == 3);
                push(st);
            end

            // Keep the groups coming through the copy, then read the restored table
            /* verilator unroll_disable */
            for (int i = 0; i < 10; i++) begin
                push(workload_step());
            end
            push_probe_all();
            push_empty(8 + n);
            wait_queue();
        end
    endtask

    // Group writes to one row of every table in each of the ten groups up to a recovery pulse, with
    // the row under test written by the group that reaches the tables in the tile's flush cycle, and
    // retired in the pulse cycle itself. Every register is read back after the copy, once during the
    // exclusion and once after it.
    task automatic test_flush_writes();
        step_t st;
        int    r;
        /* verilator unroll_disable */
        for (int row = 0; row < 4; row++) begin
            $display("cycle %0d: table writes around a flush, row %0d retired in the pulse cycle", cycle, row);
            push_empty(8);

            // Write a row from each group, the flushed row from the group six before the pulse
            /* verilator unroll_disable */
            for (int k = -9; k <= 0; k++) begin
                st = empty_step();
                /* verilator unroll_disable */
                for (int s = 0; s < 8; s++) begin
                    r = 8 * ((row + k + 10) % 4) + s;
                    if (r != 0) begin
                        st.slots[s] = uop(ADD, 5'(r), 5'd0, 1'b0, 5'd0, 1'b0, 32'h4100_0000 | 32'(row << 12 | (k + 9) << 8 | r));
                    end
                end

                // Retire every row over the last four cycles, the row under test with the pulse
                if (k >= -3) begin
                    st.has_retire = 1'b1;
                    /* verilator unroll_disable */
                    for (int s = 0; s < 8; s++) begin
                        st.retire_valid[s] = 1'b1;
                        st.retire_rd[s] = 5'(8 * ((row + k + 4) % 4) + s);
                        st.retire_known[s] = (s + row + k) % 5 != 0;
                        st.retire_value[s] = 32'h2200_0000 | 32'(row << 12 | (k + 3) << 8 | s);
                    end
                end
                st.recover = (k == 0);
                push((k < -6) ? folding_all(st) : st);
            end

            // Read every register while the table is excluded, then from the restored table
            push_empty(2);
            push_probe_all();
            push_probe_all();
            wait_queue();
        end
        push_empty(8);
        wait_queue();
    endtask

    // Value of one lane in the network lane sweep. Each lane sets a bit of its own, so that a second
    // lane picked together with the writer's changes the sum.
    function automatic bit [31:0] network_value(int lane, int tag);
        return (32'h100 << lane) | 32'(tag & 8'hFF);
    endfunction

    // Chain from slot 0 that leaves zero in x(20 + level) at that level
    function automatic step_t zero_chain(int level);
        step_t st;
        st = empty_step();
        /* verilator unroll_disable */
        for (int i = 0; i <= level; i++) begin
            st.slots[i] = uop(ADD, 5'(20 + i), (i == 0) ? 5'd0 : 5'(19 + i), i > 0, 5'd0, 1'b0, 32'h0);
        end
        return folding_all(st);
    endfunction

    // Group whose writer slot puts its value in x10 at the level of the chain in the group before.
    // Every other slot folds a constant at level 0, or reads x10 in the group through both operands.
    function automatic step_t network_group(int writer, int level, int reader, int tag);
        step_t st;
        st = empty_step();
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            st.slots[s] = uop(ADD, 5'(11 + s), 5'd0, 1'b0, 5'd0, 1'b0, network_value(s, tag));
        end
        st.slots[writer] = uop(XOR, 5'd10, 5'(20 + level), 1'b1, 5'd0, 1'b0, network_value(writer, tag));
        if (reader >= 0) begin
            st.slots[reader] = uop(ADD, 5'd9, 5'd10, 1'b1, 5'd10, 1'b1, 32'h0);
            st.slots[reader].write = 1'b0;
        end
        return folding_all(st);
    endfunction

    // Every slot reads x10 through both operands, writing nothing
    function automatic step_t network_readers();
        step_t st;
        st = empty_step();
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            st.slots[s] = uop(ADD, 5'd9, 5'd10, 1'b1, 5'd10, 1'b1, 32'h0);
            st.slots[s].write = 1'b0;
        end
        return folding_all(st);
    endfunction

    // Every lane of a network holds a known value of its own while each tile picks one lane of it, at
    // every level and network that a pick can use and for every writer lane. A window pick is read in
    // all eight tiles at once. An in-group pick has one reader a group, because the reader's own lane is
    // unknown on the network it reads.
    task automatic test_network_lanes();
        int tag;
        tag = 0;

        // Read the writer's lane in every tile at distance 1 or 2
        /* verilator unroll_disable */
        for (int level = 0; level < 4; level++) begin
            /* verilator unroll_disable */
            for (int distance = 1; distance <= 2; distance++) begin
                $display("cycle %0d: network lanes, window writer at level %0d, distance %0d", cycle, level, distance);
                /* verilator unroll_disable */
                for (int writer = 0; writer < 8; writer++) begin
                    push(zero_chain(level));
                    push(network_group(writer, level, -1, tag));
                    push_empty(distance - 1);
                    push(network_readers());
                    tag++;
                end
                wait_queue();
            end
        end

        // Read the writer's lane in one later slot of its own group
        /* verilator unroll_disable */
        for (int level = 0; level < 3; level++) begin
            $display("cycle %0d: network lanes, in-group writer at level %0d", cycle, level);
            /* verilator unroll_disable */
            for (int writer = 0; writer < 7; writer++) begin
                /* verilator unroll_disable */
                for (int reader = writer + 1; reader < 8; reader++) begin
                    push(zero_chain(level));
                    push(network_group(writer, level, reader, tag));
                    tag++;
                end
            end
            wait_queue();
        end
        push_empty(8);
        wait_queue();
    endtask

    // Peak-power workload
    task automatic test_workload();
        int groups;
        int window;
        realtime window_start;
        retire_burst = 6;
        retire_low = 0;
        retire_high = 31;
        workload_reset();
        mode = MODE_WORKLOAD;
        wait_cycles(40);
        window = 1900;
        count_full = 1'b1;
        full_groups_out = 0;
        window_start = $realtime;
        wait_cycles(window);
        count_full = 1'b0;
        groups = full_groups_out;

        // Bound the power window to the sustained traffic
        $display("FIGURE workload_start_ns %0.1f", window_start);
        $display("FIGURE workload_end_ns %0.1f", $realtime);

        // Flush the stream once after the measured window. The tile's own bench runs only this
        // test, and reaches the tile's flush, exclusion and restore logic only through it.
        $display("cycle %0d: flush after the measured window", cycle);
        st_flush();
        wait_queue();
        mode = MODE_IDLE;
        wait_cycles(12);
        csr_read(4'd1, exp_fold_count, 1'b1);
        csr_read(4'd2, exp_clear_count, 1'b1);
        $display("workload: %0d full groups delivered in %0d cycles, %0d folded slots", groups, window, folded_slots);
        $display("FIGURE groups_per_cycle %0.3f", real'(groups) / real'(window));
        $display("FIGURE latency_cycles %0d", latency_seen);
        if (groups != window) begin
            fail("the workload did not deliver one full group a cycle");
        end
        if (latency_seen != LATENCY) begin
            fail($sformatf("latency %0d edges, expected %0d", latency_seen, LATENCY));
        end
        if (workload_unfolded != 0) begin
            fail($sformatf("%0d workload slots did not fold", workload_unfolded));
        end
    endtask

    task automatic print_routes();
        string names [10];
        names = '{"x0", "in-group", "distance 1", "distance 2", "distance 3", "distance 4", "distance 5",
                  "distance 6", "table", "unused"};
        /* verilator unroll_disable */
        for (int r = 0; r < 9; r++) begin
            $display("sources by %-10s: %0d folded, %0d not folded", names[r], model.route_count[r][1],
                     model.route_count[r][0]);
        end
    endtask

    // Run the test named on the command line
    initial begin
        string test;
        int    seed;
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        rng_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
        /* verilator unroll_disable */
        for (int s = 0; s < 8; s++) begin
            rob_epoch[s] = 0;
        end
        test_mode = (test == "testmode");
        start_reset();
        $display("test %s seed %0d clk period %0.3f ns", test, seed, period_ns);
        case (test)
            "workload": test_workload();
            "distance": test_distance();
            "function": test_function();
            "enable": test_enable();
            "counters": test_counters();
            "recovery": begin
                test_recovery();
                test_retire_slots();
            end
            "reset": begin
                test_reset_table();
                test_reset();
            end
            "random": test_random();
            "sweep": begin
                test_table();
                test_window();
                test_double_writers();
                test_level_writers();
                test_chain_readback();
                test_window_candidacy();
            end
            "testmode": test_testmode();
            "lanes": begin
                test_full_window();
                test_known_flush();
                test_flush_writes();
                test_network_lanes();
            end
            default: fail($sformatf("unknown test %s", test));
        endcase
        mode = MODE_IDLE;
        wait_queue();
        wait_cycles(12);
        print_routes();
        $display("%0d groups checked, %0d folded slots, %0d with materialize cleared, %0d cycles",
                 checked_groups, folded_slots, cleared_slots, cycle);
        finish_bench();
    end

    // Generate the clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        clk_half = period_ns / 2.0;
        forever begin
            #(clk_half);
            clk = ~clk;
        end
    end

    // Offset cfg_clk so that its edges fall between clk edges
    initial begin
        #(period_ns * 0.8);
        forever begin
            #(2.5);
            cfg_clk = ~cfg_clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge cfg_clk) begin
        cfg_cycle <= cfg_cycle + 1;
    end

endmodule
