// Miter of the AXI slave of release 2.2 against that of release 2.1
module eco2_equal (
    input logic        axi_clk,
    input logic        slave_rst_n,
    input logic        axi_up,
    input logic        core_rst_n,
    input logic        core_armed,
    input logic        s_axi_awvalid,
    input logic [11:0] s_axi_awaddr,
    input logic        s_axi_wvalid,
    input logic [31:0] s_axi_wdata,
    input logic [3:0]  s_axi_wstrb,
    input logic        s_axi_bready,
    input logic        s_axi_arvalid,
    input logic [11:0] s_axi_araddr,
    input logic        s_axi_rready,
    input logic [31:0] read_value
);

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // both slaves on the same inputs
    logic        base_awready;
    logic        base_wready;
    logic        base_bvalid;
    logic [1:0]  base_bresp;
    logic        base_arready;
    logic        base_rvalid;
    logic [31:0] base_rdata;
    logic [1:0]  base_rresp;
    logic        base_toggle;
    logic [3:0]  base_write_index;
    logic [31:0] base_write_data;
    logic [3:0]  base_read_index;

    logic        eco_awready;
    logic        eco_wready;
    logic        eco_bvalid;
    logic [1:0]  eco_bresp;
    logic        eco_arready;
    logic        eco_rvalid;
    logic [31:0] eco_rdata;
    logic [1:0]  eco_rresp;
    logic        eco_toggle;
    logic [3:0]  eco_write_index;
    logic [31:0] eco_write_data;
    logic [3:0]  eco_read_index;

    // Functional mode only. With scan_en high every gated bank loads on every edge,
    // which the scan checks cover on the netlist.
    pdc_axi_slave_base u_base (
        .axi_clk       (axi_clk),
        .slave_rst_n   (slave_rst_n),
        .axi_up        (axi_up),
        .core_rst_n    (core_rst_n),
        .core_armed    (core_armed),
        .scan_en       (1'b0),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (base_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (base_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (base_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (base_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (base_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (base_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (base_rdata),
        .s_axi_rresp   (base_rresp),
        .write_toggle  (base_toggle),
        .write_index   (base_write_index),
        .write_data    (base_write_data),
        .read_index    (base_read_index),
        .read_value    (read_value)
    );

    pdc_axi_slave u_eco (
        .axi_clk       (axi_clk),
        .slave_rst_n   (slave_rst_n),
        .axi_up        (axi_up),
        .core_rst_n    (core_rst_n),
        .core_armed    (core_armed),
        .scan_en       (1'b0),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (eco_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (eco_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (eco_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (eco_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (eco_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (eco_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (eco_rdata),
        .s_axi_rresp   (eco_rresp),
        .write_toggle  (eco_toggle),
        .write_index   (eco_write_index),
        .write_data    (eco_write_data),
        .read_index    (eco_read_index),
        .read_value    (read_value)
    );

    // transfers of the change
    // Acceptance is the slave's own: awready is write_accept, and a read is taken
    // on arvalid and arready. Both slaves' handshakes are asserted equal below.
    logic write_accept;
    logic read_accept;
    logic write_legal;
    logic read_legal;

    assign write_accept = s_axi_awvalid & s_axi_wvalid & base_awready;
    assign read_accept  = s_axi_arvalid & base_arready;
    assign write_legal  = (s_axi_awaddr[11:6] == '0) & (s_axi_awaddr[1:0] == '0) & (s_axi_wstrb == 4'hF);
    assign read_legal   = (s_axi_araddr[11:6] == '0) & (s_axi_araddr[1:0] == '0);

    // A flop takes on an axi_clk edge what its inputs held just before it, so
    // the transfer taken on this edge is the one seen on the step before.
    logic       started = 1'b0;
    logic       clock_before = 1'b0;
    logic       chan_before = 1'b0;
    logic       chan_legal_before = 1'b0;
    logic [3:0] low_before = 4'd0;
    logic       id_before = 1'b0;
    logic       id_legal_before = 1'b0;
    logic       base_toggle_before = 1'b0;
    logic       eco_toggle_before = 1'b0;
    logic       edge_now;

    always_ff @($global_clock) begin
        started <= 1'b1;
        clock_before <= axi_clk;
        chan_before <= write_accept & (s_axi_awaddr[5:2] == 4'd5);
        chan_legal_before <= write_accept & (s_axi_awaddr[5:2] == 4'd5) & write_legal;
        low_before <= s_axi_wdata[3:0];
        id_before <= read_accept & (s_axi_araddr[5:2] == 4'd0);
        id_legal_before <= read_accept & (s_axi_araddr[5:2] == 4'd0) & read_legal;
        base_toggle_before <= base_toggle;
        eco_toggle_before <= eco_toggle;
    end

    assign edge_now = axi_clk & ~clock_before;

    // start from reset
    // The banks without a reset (held write, read data) start from one arbitrary
    // value in both slaves, as the same chip would.
    always_comb begin
        if (!started) begin
            assume (!axi_clk);
            assume (!slave_rst_n && !axi_up && !core_rst_n);
            assume (eco_write_index == base_write_index);
            assume (eco_write_data == base_write_data);
            assume (eco_rdata == base_rdata);
        end
    end

    // handshakes and held values, equal in every case
    always_comb begin
        assert (eco_awready == base_awready);
        assert (eco_wready == base_wready);
        assert (eco_arready == base_arready);
        assert (eco_bvalid == base_bvalid);
        assert (eco_rvalid == base_rvalid);
        assert (eco_rresp == base_rresp);
        assert (eco_write_index == base_write_index);
        assert (eco_write_data == base_write_data);
        assert (eco_read_index == base_read_index);
    end

`ifdef EQUAL

    // Outside the change: no legal CHAN_EN write of zero and no legal ID read is
    // taken. Illegal ones stay in, since both releases refuse them.
    always_comb begin
        if (edge_now) begin
            assume (!(chan_legal_before && low_before == 4'd0));
            assume (!id_legal_before);
        end
    end

    always_comb begin
        assert (eco_bresp == base_bresp);
        assert (eco_rdata == base_rdata);
        assert (eco_toggle == base_toggle);
    end

    always_comb begin
        if (started && edge_now && axi_up && slave_rst_n) begin
            cover (chan_legal_before && low_before == 4'd1 && eco_toggle != eco_toggle_before);
            cover (chan_before && !chan_legal_before && low_before == 4'd0 && eco_bresp == SLVERR);
            cover (id_before && !id_legal_before && eco_rresp == SLVERR);
            cover (base_toggle != base_toggle_before && eco_rvalid && eco_rresp == OKAY && eco_rdata[0]);
        end
    end

`else

    // The change itself. A refused legal write leaves the toggle of 2.2 one flip
    // behind 2.1's, and the last write and read decide the response and bit 0.
    logic refused;
    logic skipped;
    logic id_read = 1'b0;

    always_ff @(posedge axi_clk or negedge slave_rst_n) begin
        if (!slave_rst_n) begin
            refused <= 1'b0;
        end else if (write_accept) begin
            refused <= (s_axi_awaddr[5:2] == 4'd5) & (s_axi_wdata[3:0] == 4'd0);
        end
    end

    always_ff @(posedge axi_clk or negedge axi_up) begin
        if (!axi_up) begin
            skipped <= 1'b0;
        end else if (write_accept & write_legal & (s_axi_awaddr[5:2] == 4'd5) & (s_axi_wdata[3:0] == 4'd0)) begin
            skipped <= ~skipped;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (read_accept) begin
            id_read <= read_legal & (s_axi_araddr[5:2] == 4'd0);
        end
    end

    always_comb begin
        assert (eco_bresp == (refused ? SLVERR : base_bresp));
        assert (eco_toggle == (base_toggle ^ skipped));
        assert (eco_rdata == (base_rdata | {31'd0, id_read}));
    end

    // each refused write and each ID read on the edge that takes it
    always_comb begin
        if (edge_now && chan_before && low_before == 4'd0 && slave_rst_n && axi_up) begin
            assert (eco_bvalid && eco_bresp == SLVERR);
            assert (eco_toggle == eco_toggle_before);
        end
        if (edge_now && id_legal_before) begin
            assert (eco_rdata[0]);
            assert (eco_rdata[31:1] == base_rdata[31:1]);
        end
        if (edge_now && id_legal_before && slave_rst_n) begin
            assert (eco_rvalid && eco_rresp == OKAY);
        end
    end

    always_comb begin
        if (started && edge_now && axi_up && slave_rst_n) begin
            cover (chan_legal_before && low_before == 4'd0 && base_bresp == OKAY && base_toggle != base_toggle_before);
            cover (id_legal_before && !base_rdata[0] && eco_rdata[0]);
        end
    end

`endif

endmodule
