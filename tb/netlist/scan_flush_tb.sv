// -----------------------------------------------------------------------------
// scan_flush_tb.sv
// Scan shift of every chain of the mud netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

    localparam int MAX_SHIFTS = 4096;

    logic         clk;
    logic         pclk;
    logic [15:0]  scan_in;
    wire  [15:0]  scan_out;

    logic [15:0]  stimulus [MAX_SHIFTS];
    string        stimulus_file;
    string        response_file;
    int           shifts;
    int           response;

    // Functional outputs
    wire          desc_ready;
    wire          re_ready;
    wire  [1:0]   re_pass;
    wire          est_valid;
    wire          est_last;
    wire  [1:0]   est_hyp;
    wire  [127:0] est_data;
    wire          dec_valid;
    wire          dec_last;
    wire  [63:0]  dec_data;
    wire  [31:0]  apb_rdata;
    wire          apb_ready;
    wire          apb_slverr;

    // The resets go straight to the flops in test mode. They are held
    // inactive, and every other input is held at 0.
    mud dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .pclk       (pclk),
        .presetn    (1'b1),
        .desc_valid (1'b0),
        .desc_ready (desc_ready),
        .desc_data  (64'd0),
        .re_valid   (1'b0),
        .re_ready   (re_ready),
        .re_last    (1'b0),
        .re_pass    (re_pass),
        .re_data    (192'd0),
        .est_valid  (est_valid),
        .est_ready  (1'b0),
        .est_last   (est_last),
        .est_hyp    (est_hyp),
        .est_data   (est_data),
        .dec_valid  (dec_valid),
        .dec_ready  (1'b0),
        .dec_last   (dec_last),
        .dec_data   (dec_data),
        .apb_sel    (1'b0),
        .apb_enable (1'b0),
        .apb_write  (1'b0),
        .apb_addr   (12'd0),
        .apb_wdata  (32'd0),
        .apb_rdata  (apb_rdata),
        .apb_ready  (apb_ready),
        .apb_slverr (apb_slverr),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Shift at 100 MHz on both clocks. Each bit is driven after the previous
    // rising edge and scan_out is recorded 1 ns before the next one.
    initial begin
        clk     = 1'b0;
        pclk    = 1'b0;
        scan_in = 16'd0;

        if (!$value$plusargs("stimulus=%s", stimulus_file) ||
            !$value$plusargs("response=%s", response_file) ||
            !$value$plusargs("shifts=%d", shifts)) begin
            $display("FLUSH ERROR +stimulus, +response and +shifts are required");
            $finish;
        end
        if (shifts < 1 || shifts > MAX_SHIFTS) begin
            $display("FLUSH ERROR %0d shifts, the bench holds 1 to %0d", shifts, MAX_SHIFTS);
            $finish;
        end
        $readmemb(stimulus_file, stimulus, 0, shifts - 1);
        response = $fopen(response_file, "w");
        if (response == 0) begin
            $display("FLUSH ERROR cannot write %s", response_file);
            $finish;
        end

        #10;
        for (int shift = 0; shift < shifts; shift++) begin
            scan_in = stimulus[shift];
            #4;
            $fdisplay(response, "%b", scan_out);
            #1;
            clk  = 1'b1;
            pclk = 1'b1;
            #5;
            clk  = 1'b0;
            pclk = 1'b0;
        end

        $fclose(response);
        $display("FLUSH DONE %0d shifts", shifts);
        $finish;
    end

endmodule
