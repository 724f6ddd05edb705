// ============================================================================
// bist_tb.v : memory BIST of all 24 SRAMs through AXI4-Lite
// ============================================================================

`timescale 1ns/1ps

module bist_tb;

    localparam BIST_CYCLES   = 2600;
    localparam BIST_ACCESSES = 10 * 256;
    localparam STATUS_SKEW   = 8;
    localparam READY_CYCLES  = 64;
    localparam AXI_TIMEOUT   = 200;
    localparam RUN_CYCLES    = 20000;

    localparam [15:0] REG_ID          = 16'h0000;
    localparam [15:0] REG_STATUS      = 16'h0020;
    localparam [15:0] REG_IRQ_STATUS  = 16'h0024;
    localparam [15:0] REG_IRQ_ENABLE  = 16'h0028;
    localparam [15:0] REG_BIST_CTRL   = 16'h0040;
    localparam [15:0] REG_BIST_STATUS = 16'h0044;
    localparam [15:0] REG_PROFILE     = 16'h4000;

    localparam [31:0] ID_VALUE        = 32'h54AE_0001;

    reg          core_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          axi_rst_n = 1'b0;
    integer      core_cycle = 0;
    integer      errors = 0;

    reg          awvalid = 1'b0;
    reg  [15:0]  awaddr = 16'd0;
    reg          wvalid = 1'b0;
    reg  [31:0]  wdata = 32'd0;
    reg          bready = 1'b0;
    reg          arvalid = 1'b0;
    reg  [15:0]  araddr = 16'd0;
    reg          rready = 1'b0;

    wire [7:0]   pil_ready;
    wire         seed_ready;
    wire         est_valid;
    wire         est_last;
    wire [767:0] est_data;
    wire         tim_valid;
    wire [31:0]  tim_data;
    wire         awready;
    wire         wready;
    wire         bvalid;
    wire [1:0]   bresp;
    wire         arready;
    wire         rvalid;
    wire [31:0]  rdata;
    wire [1:0]   rresp;
    wire         irq;
    wire         axi_clk_out;
    wire [39:0]  scan_out;

    always #0.5 core_clk = ~core_clk;

    always @(posedge core_clk) core_cycle <= core_cycle + 1;

    // Pilot and seed ports idle, test inputs held at 0
    hoist_tae dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .axi_rst_n     (axi_rst_n),
        .pil_valid     (8'h00),
        .pil_last      (8'h00),
        .pil_data      (768'd0),
        .pil_ready     (pil_ready),
        .seed_valid    (1'b0),
        .seed_last     (1'b0),
        .seed_data     (32'd0),
        .seed_ready    (seed_ready),
        .est_valid     (est_valid),
        .est_last      (est_last),
        .est_data      (est_data),
        .tim_valid     (tim_valid),
        .tim_data      (tim_data),
        .s_axi_awvalid (awvalid),
        .s_axi_awready (awready),
        .s_axi_awaddr  (awaddr),
        .s_axi_wvalid  (wvalid),
        .s_axi_wready  (wready),
        .s_axi_wdata   (wdata),
        .s_axi_wstrb   (4'hF),
        .s_axi_bvalid  (bvalid),
        .s_axi_bready  (bready),
        .s_axi_bresp   (bresp),
        .s_axi_arvalid (arvalid),
        .s_axi_arready (arready),
        .s_axi_araddr  (araddr),
        .s_axi_rvalid  (rvalid),
        .s_axi_rready  (rready),
        .s_axi_rdata   (rdata),
        .s_axi_rresp   (rresp),
        .irq           (irq),
        .axi_clk_out   (axi_clk_out),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (40'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    task fail(input [8*120-1:0] message);
        begin
            errors = errors + 1;
            $display("BIST FAIL at cycle %0d: %0s", core_cycle, message);
        end
    endtask

    initial begin : watchdog
        wait (core_cycle == RUN_CYCLES);
        fail("watchdog");
        $finish;
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    // Inputs change and outputs are read at the falling edge of axi_clk_out,
    // half a cycle away from the edge that samples both. A handshake seen
    // there is taken by the next rising edge.
    task axi_edge;
        begin
            @(negedge axi_clk_out);
            #0.1;
        end
    endtask

    task reg_write(input [15:0] address, input [31:0] data);
        integer wait_count;
        reg     address_taken;
        reg     data_taken;
        reg     response;
        begin
            axi_edge;
            awvalid = 1'b1;
            awaddr  = address;
            wvalid  = 1'b1;
            wdata   = data;
            bready  = 1'b1;
            address_taken = 1'b0;
            data_taken = 1'b0;
            response = 1'b0;
            for (wait_count = 0; wait_count < AXI_TIMEOUT && !response; wait_count = wait_count + 1) begin
                #0.1;
                if (awvalid && awready === 1'b1)
                    address_taken = 1'b1;
                if (wvalid && wready === 1'b1)
                    data_taken = 1'b1;
                if (bvalid === 1'b1) begin
                    response = 1'b1;
                    if (bresp !== 2'b00)
                        fail("write response not OKAY");
                end
                axi_edge;
                if (address_taken)
                    awvalid = 1'b0;
                if (data_taken)
                    wvalid = 1'b0;
            end
            if (!response)
                fail("no write response");
            awvalid = 1'b0;
            wvalid  = 1'b0;
            bready  = 1'b0;
        end
    endtask

    task reg_read(input [15:0] address, output [31:0] data);
        integer wait_count;
        reg     response;
        begin
            axi_edge;
            arvalid = 1'b1;
            araddr  = address;
            rready  = 1'b1;
            data = 32'hxxxx_xxxx;
            response = 1'b0;
            for (wait_count = 0; wait_count < AXI_TIMEOUT && !response; wait_count = wait_count + 1) begin
                #0.1;
                if (rvalid === 1'b1) begin
                    response = 1'b1;
                    data = rdata;
                    if (rresp !== 2'b00)
                        fail("read response not OKAY");
                end
                axi_edge;
                if (arvalid && arready === 1'b1)
                    arvalid = 1'b0;
            end
            if (!response)
                fail("no read response");
            arvalid = 1'b0;
            rready  = 1'b0;
        end
    endtask

    task check_irq(input expected, input [8*40-1:0] when);
        begin
            repeat (3) @(posedge axi_clk_out);
            #0.1;
            if (irq !== expected) begin
                errors = errors + 1;
                $display("BIST FAIL at cycle %0d: irq %b %0s, expected %b", core_cycle, irq, when, expected);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Ready outputs during BIST
    // ------------------------------------------------------------------------

    reg     watching = 1'b0;
    integer first_ready_cycle = 32'h7fff_ffff;

    always @(negedge core_clk) begin
        if (watching && (pil_ready !== 8'h00 || seed_ready !== 1'b0) && first_ready_cycle == 32'h7fff_ffff)
            first_ready_cycle = core_cycle;
    end

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------

    reg [31:0] status;
    reg [31:0] data;
    integer    request_cycle;
    integer    last_running;
    integer    duration;
    integer    poll;
    integer    partition;
    integer    index;

    initial begin
        // Both resets from power-on, released on a falling edge
        repeat (20) @(negedge core_clk);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        for (poll = 0; poll < READY_CYCLES && !(pil_ready === 8'hFF && seed_ready === 1'b1); poll = poll + 1)
            @(negedge core_clk);
        if (pil_ready !== 8'hFF || seed_ready !== 1'b1) begin
            errors = errors + 1;
            $display("BIST FAIL at cycle %0d: pil_ready %b, seed_ready %b after the reset",
                     core_cycle, pil_ready, seed_ready);
        end

        reg_read(REG_ID, data);
        if (data !== ID_VALUE) begin
            errors = errors + 1;
            $display("BIST FAIL at cycle %0d: ID %h, expected %h", core_cycle, data, ID_VALUE);
        end
        reg_read(REG_BIST_STATUS, status);
        if (status !== 32'h0) begin
            errors = errors + 1;
            $display("BIST FAIL at cycle %0d: BIST_STATUS %h before BIST", core_cycle, status);
        end
        reg_write(REG_IRQ_ENABLE, 32'h6);
        check_irq(1'b0, "before BIST");

        // Request on an idle block
        reg_write(REG_BIST_CTRL, 32'h1);
        request_cycle = core_cycle;
        status = 32'h0;
        for (poll = 0; poll < 16 && status[0] !== 1'b1; poll = poll + 1)
            reg_read(REG_BIST_STATUS, status);
        if (status[0] !== 1'b1 || status[1] !== 1'b0) begin
            errors = errors + 1;
            $display("BIST FAIL at cycle %0d: BIST_STATUS %h after the request, expected running",
                     core_cycle, status);
        end
        watching = 1'b1;
        reg_read(REG_STATUS, data);
        if (data[6] !== 1'b1) begin
            errors = errors + 1;
            $display("BIST FAIL at cycle %0d: STATUS %h during BIST, bit 6 expected 1", core_cycle, data);
        end

        // A second request while BIST runs is ignored
        reg_write(REG_BIST_CTRL, 32'h1);

        // Run to the end
        last_running = core_cycle;
        while (status[0] === 1'b1 && core_cycle - request_cycle <= 4 * BIST_CYCLES) begin
            last_running = core_cycle;
            repeat (8) @(negedge core_clk);
            reg_read(REG_BIST_STATUS, status);
        end
        duration = core_cycle - request_cycle;
        $display("BIST done within %0d cycles of the request, BIST_STATUS %h", duration, status);
        if (status[0] !== 1'b0)
            fail("BIST still running");
        if (duration < BIST_ACCESSES - STATUS_SKEW || duration > 2 * BIST_CYCLES) begin
            errors = errors + 1;
            $display("BIST FAIL at cycle %0d: BIST took about %0d cycles, expected %0d accesses and about %0d cycles",
                     core_cycle, duration, BIST_ACCESSES, BIST_CYCLES);
        end
        if (first_ready_cycle < last_running - STATUS_SKEW) begin
            errors = errors + 1;
            $display("BIST FAIL at cycle %0d: pil_ready or seed_ready high at cycle %0d while BIST ran (still running at %0d)",
                     core_cycle, first_ready_cycle, last_running);
        end

        // Fail bits of every memory
        if (status !== 32'h0) begin
            errors = errors + 1;
            $display("BIST FAIL at cycle %0d: BIST_STATUS %h, expected 00000000", core_cycle, status);
            for (partition = 0; partition < 8; partition = partition + 1) begin
                if (status[8 + 3 * partition] !== 1'b0)
                    $display("BIST FAIL u_part%0d.u_grid0 fail bit %b", partition, status[8 + 3 * partition]);
                if (status[9 + 3 * partition] !== 1'b0)
                    $display("BIST FAIL u_part%0d.u_grid1 fail bit %b", partition, status[9 + 3 * partition]);
                if (status[10 + 3 * partition] !== 1'b0)
                    $display("BIST FAIL u_part%0d.u_profile fail bit %b", partition, status[10 + 3 * partition]);
            end
        end

        // Done interrupt
        reg_read(REG_IRQ_STATUS, data);
        if (data[2:0] !== 3'b010) begin
            errors = errors + 1;
            $display("BIST FAIL at cycle %0d: IRQ_STATUS %h after BIST, expected 00000002", core_cycle, data);
        end
        check_irq(1'b1, "after BIST");
        reg_write(REG_IRQ_STATUS, 32'h2);
        check_irq(1'b0, "after the clear");

        // Profile memories hold zero
        for (index = 0; index < 16; index = index + 1) begin
            reg_read(REG_PROFILE + 16'h800 * (index % 8) + 16'h80 * ((5 * index) % 16) + 4 * ((7 * index + 3) % 32), data);
            if (data !== 32'h0) begin
                errors = errors + 1;
                $display("BIST FAIL at cycle %0d: profile window read %0d gave %h after BIST", core_cycle, index, data);
            end
        end

        // Ready again
        repeat (8) @(negedge core_clk);
        if (pil_ready !== 8'hFF || seed_ready !== 1'b1) begin
            errors = errors + 1;
            $display("BIST FAIL at cycle %0d: pil_ready %b, seed_ready %b after BIST", core_cycle, pil_ready, seed_ready);
        end

        if (errors == 0)
            $display("BIST PASS in %0d cycles", core_cycle);
        $finish;
    end

endmodule
