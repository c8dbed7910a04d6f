// Forwarding depth of the reference model

`timescale 1ns/1ps

`include "model/cfu_model.sv"

module cfu_model_depth_test;

    logic         clk = 1'b0;
    logic         cfg_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [7:0]   map_valid = '0;
    logic [39:0]  map_rd = '0;
    logic [39:0]  map_rs1 = '0;
    logic [7:0]   map_use_rs1 = '0;
    logic [31:0]  map_class = '0;
    logic [255:0] map_imm = '0;
    logic [7:0]   dsp_valid [3];
    logic [7:0]   dsp_folded [3];
    logic [39:0]  dsp_rd [3];
    logic [255:0] dsp_value [3];
    int           linked [3];
    int           failures = 0;

    always #0.5 clk = ~clk;
    always #2.5 cfg_clk = ~cfg_clk;

    // Instantiate the model at depths 1, 2 and 3
    for (genvar i = 0; i < 3; i++) begin : g_depth
        /* verilator lint_off PINCONNECTEMPTY */
        cfu_model #(.WINDOW_DEPTH(i + 1)) u_model (
            .clk              (clk),
            .rst_n            (rst_n),
            .cfg_clk          (cfg_clk),
            .cfg_rst_n        (rst_n),
            .test_mode        (1'b0),
            .map_valid        (map_valid),
            .map_rd           (map_rd),
            .map_rs1          (map_rs1),
            .map_rs2          (40'd0),
            .map_use_rs1      (map_use_rs1),
            .map_use_rs2      (8'd0),
            .map_write        (8'hFF),
            .map_class        (map_class),
            .map_branch       (8'd0),
            .map_trap         (8'd0),
            .map_imm          (map_imm),
            .dsp_valid        (dsp_valid[i]),
            .dsp_rd           (dsp_rd[i]),
            .dsp_rs1          (),
            .dsp_rs2          (),
            .dsp_use_rs1      (),
            .dsp_use_rs2      (),
            .dsp_write        (),
            .dsp_class        (),
            .dsp_branch       (),
            .dsp_trap         (),
            .dsp_imm          (),
            .dsp_folded       (dsp_folded[i]),
            .dsp_value        (dsp_value[i]),
            .dsp_materialize  (),
            .rob_retire_valid (8'd0),
            .rob_retire_rd    (40'd0),
            .rob_retire_known (8'd0),
            .rob_retire_value (256'd0),
            .rob_recover      (1'b0),
            .csr_req          (1'b0),
            .csr_write        (1'b0),
            .csr_addr         (4'd0),
            .csr_wdata        (32'd0),
            .csr_ack          (),
            .csr_rdata        (),
            .fold_count       (),
            .clear_count      ()
        );
        /* verilator lint_on PINCONNECTEMPTY */
    end

    // Count folded links of the chain on x5
    always @(posedge clk) begin
        #0.25;
        for (int i = 0; i < 3; i++) begin
            if (dsp_valid[i][0] && dsp_folded[i][0] && dsp_rd[i][4:0] == 5'd5 && dsp_value[i][31:0] != 32'd100) begin
                linked[i]++;
            end
        end
    end

    task automatic present(bit valid, bit [4:0] rs1, bit use_rs1, bit [31:0] imm);
        @(negedge clk);
        map_valid = {7'd0, valid};
        map_rd = 40'd5;
        map_rs1 = {35'd0, rs1};
        map_use_rs1 = {7'd0, use_rs1};
        map_class = 32'd1;
        map_imm = {224'd0, imm};
    endtask

    // Run a chain x5 = x5 + 1 with one link every d cycles
    task automatic run_chain(int distance);
        for (int i = 0; i < 3; i++) begin
            linked[i] = 0;
        end
        present(1'b1, 5'd0, 1'b0, 32'd100);
        for (int link = 0; link < 4; link++) begin
            for (int gap = 1; gap < distance; gap++) begin
                present(1'b0, 5'd0, 1'b0, 32'd0);
            end
            present(1'b1, 5'd5, 1'b1, 32'd1);
        end
        for (int gap = 0; gap < 12; gap++) begin
            present(1'b0, 5'd0, 1'b0, 32'd0);
        end
    endtask

    initial begin
        repeat (12) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        for (int distance = 1; distance <= 5; distance++) begin
            run_chain(distance);
            for (int i = 0; i < 3; i++) begin
                bit expected;
                expected = (distance <= i + 1) || (distance >= 5);
                $display("depth %0d, distance %0d: %0d of 4 links folded, expected %0d", i + 1, distance,
                         linked[i], expected ? 4 : 0);
                if (linked[i] != (expected ? 4 : 0)) begin
                    failures++;
                end
            end
        end

        // Report the outcome
        if (failures == 0) begin
            $display("MODEL DEPTH TEST PASS");
        end else begin
            $display("MODEL DEPTH TEST FAIL, %0d outcomes differ", failures);
        end
        $finish;
    end

endmodule
