// -----------------------------------------------------------------------------
// xcheck_tb.sv
// Control outputs of the mud netlist after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

    localparam real CLK_HALF_NS   = 0.4705;
    localparam real PCLK_HALF_NS  = 5.0;
    localparam real RELEASE_NS    = 52.5;
    localparam int  RUN_CLK_EDGES = 500;
    localparam int  PORTS         = 9;

    logic         clk;
    logic         pclk;
    logic         rst_n;
    logic         presetn;
    logic         released;
    string        skipped_reset;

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
    wire  [15:0]  scan_out;

    // Sources idle, sinks ready, functional mode
    mud dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .pclk       (pclk),
        .presetn    (presetn),
        .desc_valid (1'b0),
        .desc_ready (desc_ready),
        .desc_data  (64'd0),
        .re_valid   (1'b0),
        .re_ready   (re_ready),
        .re_last    (1'b0),
        .re_pass    (re_pass),
        .re_data    (192'd0),
        .est_valid  (est_valid),
        .est_ready  (1'b1),
        .est_last   (est_last),
        .est_hyp    (est_hyp),
        .est_data   (est_data),
        .dec_valid  (dec_valid),
        .dec_ready  (1'b1),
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
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (16'd0),
        .scan_out   (scan_out)
    );

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever #(CLK_HALF_NS) clk = ~clk;
    end

    initial begin
        pclk = 1'b0;
        forever #(PCLK_HALF_NS) pclk = ~pclk;
    end

    // Both resets are low from time 0 for five pclk periods and a quarter,
    // so the release is at least 270 ps from every clock edge. +skip_reset
    // holds one reset high throughout.
    initial begin
        released = 1'b0;
        if (!$value$plusargs("skip_reset=%s", skipped_reset)) begin
            skipped_reset = "";
        end
        rst_n   = (skipped_reset == "rst_n");
        presetn = (skipped_reset == "presetn");
        #(RELEASE_NS);
        rst_n    = 1'b1;
        presetn  = 1'b1;
        released = 1'b1;
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    string      names         [PORTS];
    string      clocks        [PORTS];
    int         edges         [PORTS];
    int         unknown_edges [PORTS];
    int         first_edge    [PORTS];
    logic [1:0] first_value   [PORTS];

    initial begin
        names  = '{"desc_ready", "re_ready", "re_pass", "est_valid", "est_last",
                   "dec_valid", "dec_last", "apb_ready", "apb_slverr"};
        clocks = '{"clk", "clk", "clk", "clk", "clk", "clk", "clk", "pclk", "pclk"};
        for (int port = 0; port < PORTS; port++) begin
            edges[port]         = 0;
            unknown_edges[port] = 0;
            first_edge[port]    = 0;
            first_value[port]   = 2'b00;
        end
    end

    task automatic sample(input int port, input logic [1:0] value);
        edges[port]++;
        if ($isunknown(value)) begin
            unknown_edges[port]++;
            if (first_edge[port] == 0) begin
                first_edge[port]  = edges[port];
                first_value[port] = value;
            end
        end
    endtask

    // Flop outputs of the netlist change 10 ps after the edge, so the
    // values seen at the edge are those of the cycle before
    always @(posedge clk) begin
        if (released) begin
            sample(0, {1'b0, desc_ready});
            sample(1, {1'b0, re_ready});
            sample(2, re_pass);
            sample(3, {1'b0, est_valid});
            sample(4, {1'b0, est_last});
            sample(5, {1'b0, dec_valid});
            sample(6, {1'b0, dec_last});
        end
    end

    always @(posedge pclk) begin
        if (released) begin
            sample(7, {1'b0, apb_ready});
            sample(8, {1'b0, apb_slverr});
        end
    end

    // One line per port: name, clock, edges, unknown edges, first unknown
    // edge and its value as two bits
    initial begin
        wait (released);
        repeat (RUN_CLK_EDGES) @(posedge clk);
        #0.1;
        for (int port = 0; port < PORTS; port++) begin
            $display("PORT %s %s %0d %0d %0d %b", names[port], clocks[port], edges[port],
                     unknown_edges[port], first_edge[port], first_value[port]);
        end
        $display("XCHECK DONE");
        $finish;
    end

endmodule
