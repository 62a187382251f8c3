// -----------------------------------------------------------------------------
// lockstep_recorder.sv
// Input and output trace of mud in the testbench
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module lockstep_recorder (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         desc_valid,
    input  logic         desc_ready,
    input  logic [63:0]  desc_data,
    input  logic         re_valid,
    input  logic         re_ready,
    input  logic         re_last,
    input  logic [1:0]   re_pass,
    input  logic [191:0] re_data,
    input  logic         est_valid,
    input  logic         est_ready,
    input  logic         est_last,
    input  logic [1:0]   est_hyp,
    input  logic [127:0] est_data,
    input  logic         dec_valid,
    input  logic         dec_ready,
    input  logic         dec_last,
    input  logic [63:0]  dec_data,
    input  logic         apb_sel,
    input  logic         apb_enable,
    input  logic         apb_write,
    input  logic [11:0]  apb_addr,
    input  logic [31:0]  apb_wdata,
    input  logic [31:0]  apb_rdata,
    input  logic         apb_ready,
    input  logic         apb_slverr,
    input  logic         scan_en,
    input  logic         test_mode
);

    logic [311:0] inputs;
    logic [201:0] core_outputs;
    logic [33:0]  apb_outputs;

    assign inputs       = {clk, rst_n, pclk, presetn, desc_valid, desc_data, re_valid, re_last, re_data,
                           est_ready, dec_ready, apb_sel, apb_enable, apb_write, apb_addr, apb_wdata};
    assign core_outputs = {desc_ready, re_ready, re_pass, est_valid, est_last, est_hyp, est_data,
                           dec_valid, dec_last, dec_data};
    assign apb_outputs  = {apb_rdata, apb_ready, apb_slverr};

    // -------------------------------------------------------------------------
    // Files
    // -------------------------------------------------------------------------

    int    input_file;
    int    core_file;
    int    apb_file;

    function automatic int open_file(input string plusarg);
        string name;
        int    file;
        if (!$value$plusargs({plusarg, "=%s"}, name)) begin
            $display("RECORD FAIL +%s=<file> is missing", plusarg);
            $finish;
            return 0;
        end
        file = $fopen(name, "w");
        if (file == 0) begin
            $display("RECORD FAIL cannot write %s", name);
            $finish;
        end
        return file;
    endfunction

    initial begin
        input_file = open_file("trace");
        core_file  = open_file("core_outputs");
        apb_file   = open_file("apb_outputs");
        if (input_file != 0) begin
            $fwrite(input_file, "%0d %h\n", $time, inputs);
        end
    end

    // -------------------------------------------------------------------------
    // Inputs
    // -------------------------------------------------------------------------

    // One line per change: time in ps and every input but the scan pins
    always @(inputs) begin
        if (input_file != 0) begin
            $fwrite(input_file, "%0d %h\n", $time, inputs);
        end
    end

    // The lockstep bench holds both scan pins low, so a trace with either
    // one raised cannot be replayed
    always @(scan_en or test_mode) begin
        if (scan_en !== 1'b0 || test_mode !== 1'b0) begin
            $display("RECORD FAIL scan_en or test_mode raised at %0d ps", $time);
        end
    end

    // -------------------------------------------------------------------------
    // Outputs
    // -------------------------------------------------------------------------

    // Sampled in the active region of each rising edge, before any register
    // of that edge is updated, as the testbench samples them
    always @(posedge clk) begin
        if (core_file != 0) begin
            $fwrite(core_file, "%0d %h\n", $time, core_outputs);
        end
    end

    always @(posedge pclk) begin
        if (apb_file != 0) begin
            $fwrite(apb_file, "%0d %h\n", $time, apb_outputs);
        end
    end

    final begin
        if (input_file != 0) $fclose(input_file);
        if (core_file != 0)  $fclose(core_file);
        if (apb_file != 0)   $fclose(apb_file);
    end

endmodule

bind mud lockstep_recorder recorder (.*);
