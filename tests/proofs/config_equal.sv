// Miter of the configuration path (AXI slave and core registers) against a reference release
module config_equal #(
    parameter int LANES = 2
) (
    input logic               axi_clk,
    input logic               clk,
    input logic               slave_rst_n,
    input logic               axi_up,
    input logic               core_rst_n,
    input logic               cfg_rst_n,
    input logic               cfg_settled,
    input logic               s_axi_awvalid,
    input logic [11:0]        s_axi_awaddr,
    input logic               s_axi_wvalid,
    input logic [31:0]        s_axi_wdata,
    input logic [3:0]         s_axi_wstrb,
    input logic               s_axi_bready,
    input logic               s_axi_arvalid,
    input logic [11:0]        s_axi_araddr,
    input logic               s_axi_rready,
    input logic               ev_shot,
    input logic               ev_frame_err,
    input logic [4*LANES-1:0] ev_faded,
    input logic [LANES-1:0]   ev_nochan
);

    // outputs of one copy
    typedef struct packed {
        logic        awready;
        logic        wready;
        logic        bvalid;
        logic [1:0]  bresp;
        logic        arready;
        logic        rvalid;
        logic [31:0] rdata;
        logic [1:0]  rresp;
        logic [10:0] bins_live;
        logic [10:0] bins_next;
        logic [14:0] fade_enter;
        logic [14:0] fade_exit;
        logic [3:0]  smooth_shift;
        logic [3:0]  hp_shift;
        logic [3:0]  chan_en;
        logic        armed;
    } outputs_t;

    outputs_t ref_out;
    outputs_t new_out;

    // links between slave and registers of each copy
    logic        ref_toggle;
    logic [3:0]  ref_write_index;
    logic [31:0] ref_write_data;
    logic [3:0]  ref_read_index;
    logic [31:0] ref_read_value;

    logic        new_toggle;
    logic [3:0]  new_write_index;
    logic [31:0] new_write_data;
    logic [3:0]  new_read_index;
    logic [31:0] new_read_value;

    // Functional mode only: with scan_en high every gated bank loads on every
    // edge, which the scan checks cover on the netlist.
    pdc_axi_slave_ref u_ref_slave (
        .axi_clk       (axi_clk),
        .slave_rst_n   (slave_rst_n),
        .axi_up        (axi_up),
        .core_rst_n    (core_rst_n),
        .core_armed    (ref_out.armed),
        .scan_en       (1'b0),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (ref_out.awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (ref_out.wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (ref_out.bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (ref_out.bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (ref_out.arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (ref_out.rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (ref_out.rdata),
        .s_axi_rresp   (ref_out.rresp),
        .write_toggle  (ref_toggle),
        .write_index   (ref_write_index),
        .write_data    (ref_write_data),
        .read_index    (ref_read_index),
        .read_value    (ref_read_value)
    );

    pdc_regs_ref #(.LANES(LANES)) u_ref_regs (
        .clk          (clk),
        .cfg_rst_n    (cfg_rst_n),
        .cfg_settled  (cfg_settled),
        .scan_en      (1'b0),
        .axi_up       (axi_up),
        .write_toggle (ref_toggle),
        .write_index  (ref_write_index),
        .write_data   (ref_write_data),
        .read_index   (ref_read_index),
        .read_value   (ref_read_value),
        .ev_shot      (ev_shot),
        .ev_frame_err (ev_frame_err),
        .ev_faded     (ev_faded),
        .ev_nochan    (ev_nochan),
        .bins_live    (ref_out.bins_live),
        .bins_next    (ref_out.bins_next),
        .fade_enter   (ref_out.fade_enter),
        .fade_exit    (ref_out.fade_exit),
        .smooth_shift (ref_out.smooth_shift),
        .hp_shift     (ref_out.hp_shift),
        .chan_en      (ref_out.chan_en),
        .armed        (ref_out.armed)
    );

    pdc_axi_slave u_new_slave (
        .axi_clk       (axi_clk),
        .slave_rst_n   (slave_rst_n),
        .axi_up        (axi_up),
        .core_rst_n    (core_rst_n),
        .core_armed    (new_out.armed),
        .scan_en       (1'b0),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (new_out.awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (new_out.wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (new_out.bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (new_out.bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (new_out.arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (new_out.rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (new_out.rdata),
        .s_axi_rresp   (new_out.rresp),
        .write_toggle  (new_toggle),
        .write_index   (new_write_index),
        .write_data    (new_write_data),
        .read_index    (new_read_index),
        .read_value    (new_read_value)
    );

    pdc_regs #(.LANES(LANES)) u_new_regs (
        .clk          (clk),
        .cfg_rst_n    (cfg_rst_n),
        .cfg_settled  (cfg_settled),
        .scan_en      (1'b0),
        .axi_up       (axi_up),
        .write_toggle (new_toggle),
        .write_index  (new_write_index),
        .write_data   (new_write_data),
        .read_index   (new_read_index),
        .read_value   (new_read_value),
        .ev_shot      (ev_shot),
        .ev_frame_err (ev_frame_err),
        .ev_faded     (ev_faded),
        .ev_nochan    (ev_nochan),
        .bins_live    (new_out.bins_live),
        .bins_next    (new_out.bins_next),
        .fade_enter   (new_out.fade_enter),
        .fade_exit    (new_out.fade_exit),
        .smooth_shift (new_out.smooth_shift),
        .hp_shift     (new_out.hp_shift),
        .chan_en      (new_out.chan_en),
        .armed        (new_out.armed)
    );

    // start from reset
    // Both resets of each domain are low in the first step and neither clock
    // is high, so every bank with a reset starts cleared. The banks without a
    // reset (held write, read data) start from one arbitrary value shared by
    // both copies. The receiver's toggle copy loads on every edge and only
    // counts once the registers are armed, which takes a released reset.
    logic started = 1'b0;

    always_ff @($global_clock) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!axi_clk && !clk);
            assume (!slave_rst_n && !axi_up && !core_rst_n && !cfg_rst_n && !cfg_settled);
            assume (new_write_index == ref_write_index);
            assume (new_write_data == ref_write_data);
            assume (new_out.rdata == ref_out.rdata);
        end
    end

    // every output of the pair, in every step
    always_comb begin
        assert (new_out == ref_out);
    end

    // traces that the assumptions leave: a legal write, a refused one and a read of each kind
    always_comb begin
        if (started) begin
            cover (new_out.bvalid && new_out.bresp == 2'b00 && new_out.armed);
            cover (new_out.bvalid && new_out.bresp == 2'b10 && new_out.armed);
            cover (new_out.rvalid && new_out.rresp == 2'b00 && new_out.rdata[0]);
            cover (new_out.chan_en != 4'd0 && new_out.chan_en != 4'hF);
        end
    end

endmodule
