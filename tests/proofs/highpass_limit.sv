// Miter of the saturating high-pass against its specification and against the wrapping one of release 1.0
module highpass_limit (
    input logic        clk,
    input logic        load,
    input logic [15:0] mean,
    input logic [31:0] phase,
    input logic [31:0] drift,
    input logic [3:0]  shift,
    input logic        prime,
    input logic        nochan_in
);

    logic [31:0] base_next;
    logic [31:0] base_phase;
    logic        base_bypass;
    logic        base_nochan;
    logic [31:0] limit_next;
    logic [31:0] limit_phase;
    logic        limit_bypass;
    logic        limit_nochan;

    pdc_highpass_base u_base (
        .clk        (clk),
        .scan_en    (1'b0),
        .load       (load),
        .mean       (mean),
        .phase      (phase),
        .drift      (drift),
        .shift      (shift),
        .prime      (prime),
        .nochan_in  (nochan_in),
        .drift_next (base_next),
        .phase_out  (base_phase),
        .bypass     (base_bypass),
        .nochan     (base_nochan)
    );

    pdc_highpass u_limit (
        .clk        (clk),
        .scan_en    (1'b0),
        .load       (load),
        .mean       (mean),
        .phase      (phase),
        .drift      (drift),
        .shift      (shift),
        .prime      (prime),
        .nochan_in  (nochan_in),
        .drift_next (limit_next),
        .phase_out  (limit_phase),
        .bypass     (limit_bypass),
        .nochan     (limit_nochan)
    );

    // Release 1.1: u = e + mean * 2^12 clamped to 32-bit signed, e' = u - (u >>> shift)
    logic signed [33:0] exact;
    logic signed [31:0] clamped;
    logic        [31:0] expected;
    logic               fits;

    assign exact = $signed({{2{drift[31]}}, drift}) + $signed({{6{mean[15]}}, mean, 12'h000});
    assign clamped = (exact > 34'sd2147483647) ? 32'sh7FFF_FFFF :
                     (exact < -34'sd2147483648) ? 32'sh8000_0000 : exact[31:0];
    assign expected = (shift == 4'd0 || prime) ? 32'd0 : 32'(clamped - (clamped >>> shift));
    assign fits = (exact >= -34'sd2147483648) && (exact <= 34'sd2147483647);

    // The references load through a gate of their own, as the stage register does. The enable
    // changes only while the clock is low, which the latch of the real gate provides.
    logic        loaded = 1'b0;
    logic [31:0] expected_q;
    logic        fits_q;
    logic        gclk;
    logic        clk_before = 1'b0;
    logic        load_before = 1'b0;

    always_ff @($global_clock) begin
        clk_before <= clk;
        load_before <= load;
    end

    always_comb begin
        if (clk && clk_before)
            assume (load == load_before);
    end

    pdc_clock_gate u_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (1'b0),
        .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
        loaded <= 1'b1;
        expected_q <= expected;
        fits_q <= fits;
    end

    always_comb begin
        if (loaded) begin
            assert (limit_next == expected_q);
            assert (limit_phase == base_phase && limit_bypass == base_bypass && limit_nochan == base_nochan);
            if (fits_q)
                assert (limit_next == base_next);
            cover (!fits_q && limit_next == 32'h7FF8_0000 && shift == 4'd12);
            cover (!fits_q && limit_next == 32'h8008_0000 && shift == 4'd12);
        end
    end

endmodule
