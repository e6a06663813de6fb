// Read-path dictionary word decompressor

module dcmp (
    input          core_clk,
    input          core_rst_n,
    input          mc_valid,
    input  [255:0] mc_data,
    input          mc_last,
    input  [7:0]   mc_tag,
    input  [2:0]   mc_region,
    input          mc_raw,
    output         mc_ready,
    output         lc_valid,
    output [255:0] lc_data,
    output         lc_last,
    output [7:0]   lc_tag,
    output         lc_poison,
    input          lc_ready,
    input          apb_clk,
    input          apb_rst_n,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,
    input  [511:0] pt_in_data,
    input  [63:0]  pt_in_be,
    output [511:0] pt_out_data,
    output [63:0]  pt_out_be,
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    localparam LANES = 8;

    wire                 core_pin_srst_n;
    wire                 core_srst_n;
    wire                 apb_srst_n;
    wire                 core_apb_srst_n;
    wire                 apb_core_srst_n;

    wire [7:0]           region_en;
    wire [23:0]          region_map;
    wire                 dict_req;
    wire [8:0]           dict_addr;
    wire [31:0]          dict_data;
    wire                 dict_done;
    wire [31:0]          dict_write_data;
    wire                 load_issue;

    wire                 line_valid;
    wire [511:0]         line_data;
    wire [7:0]           line_tag;
    wire [2:0]           line_region;
    wire                 line_raw;
    wire                 line_one_beat;
    wire [111:0]         line_sum4;

    wire [511:0]         extract_data;
    wire [8*LANES-1:0]   lane_offset;
    wire [2*LANES-1:0]   lane_type;
    wire [32*LANES-1:0]  lane_code;
    wire                 pass_valid;
    wire                 pass_half;
    wire [7:0]           pass_tag;
    wire                 pass_poison;
    wire [2:0]           pass_dregion;
    wire                 command_valid;
    wire                 read_valid;

    wire                 hl_valid;
    wire                 hl_half;
    wire [7:0]           hl_tag;
    wire                 hl_poison;
    wire [32*LANES-1:0]  hl_data;

    wire                 ev_line;
    wire                 ev_raw;
    wire                 ev_poison;
    wire                 ev_drop;
    wire                 err_window;
    wire                 err_duplicate;

    // synchronise each reset pin in its own clock
    dcmp_sync u_sync_core_rst (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_pin_srst_n)
    );

    dcmp_sync u_sync_apb_rst (
        .clk (apb_clk),
        .d   (apb_rst_n),
        .q   (apb_srst_n)
    );

    // hold the core reset for 64 core_clk cycles after it ends
    // However short the pulse on core_rst_n, once the core has seen it the
    // core reset lasts at least 65 cycles (61 ns), which the APB side samples
    // on at least four apb_clk edges. So the APB side always sees a core
    // reset that the core has seen, and both ends of the register crossing
    // reset together.
    dcmp_reset_hold #(
        .CYCLES (64)
    ) u_core_rst_hold (
        .clk      (core_clk),
        .rst_in_n (core_pin_srst_n),
        .rst_n    (core_srst_n)
    );

    // synchronise each domain's reset, not the other pin, into the other clock
    // The core sees an APB reset only once the APB side has taken it, and the
    // APB side sees the held core reset, so no pulse reaches one side alone.
    dcmp_sync u_sync_core_apb_rst (
        .clk (core_clk),
        .d   (apb_srst_n),
        .q   (core_apb_srst_n)
    );

    dcmp_sync u_sync_apb_core_rst (
        .clk (apb_clk),
        .d   (core_srst_n),
        .q   (apb_core_srst_n)
    );

    // input stage and dictionary load sequence
    dcmp_in u_in (
        .core_clk        (core_clk),
        .rst_n           (core_srst_n),
        .scan_en         (scan_en),
        .mc_valid        (mc_valid),
        .mc_data         (mc_data),
        .mc_last         (mc_last),
        .mc_tag          (mc_tag),
        .mc_region       (mc_region),
        .mc_raw          (mc_raw),
        .mc_ready        (mc_ready),
        .dict_req        (dict_req),
        .dict_data       (dict_data),
        .dict_done       (dict_done),
        .load_issue      (load_issue),
        .dict_write_data (dict_write_data),
        .line_valid      (line_valid),
        .line_data       (line_data),
        .line_tag        (line_tag),
        .line_region     (line_region),
        .line_raw        (line_raw),
        .line_one_beat   (line_one_beat),
        .line_sum4       (line_sum4)
    );

    // header decode and extract register
    dcmp_hdr u_hdr (
        .core_clk      (core_clk),
        .rst_n         (core_srst_n),
        .scan_en       (scan_en),
        .line_valid    (line_valid),
        .line_data     (line_data),
        .line_tag      (line_tag),
        .line_region   (line_region),
        .line_raw      (line_raw),
        .line_one_beat (line_one_beat),
        .line_sum4     (line_sum4),
        .region_en     (region_en),
        .region_map    (region_map),
        .extract_data  (extract_data),
        .lane_offset   (lane_offset),
        .lane_type     (lane_type),
        .pass_valid    (pass_valid),
        .pass_half     (pass_half),
        .pass_tag      (pass_tag),
        .pass_poison   (pass_poison),
        .pass_dregion  (pass_dregion),
        .ev_line       (ev_line),
        .ev_raw        (ev_raw),
        .ev_poison     (ev_poison)
    );

    // code extractor and control pipeline
    dcmp_extract u_extract (
        .core_clk      (core_clk),
        .rst_n         (core_srst_n),
        .scan_en       (scan_en),
        .extract_data  (extract_data),
        .lane_offset   (lane_offset),
        .lane_code     (lane_code),
        .pass_valid    (pass_valid),
        .pass_half     (pass_half),
        .pass_tag      (pass_tag),
        .pass_poison   (pass_poison),
        .command_valid (command_valid),
        .read_valid    (read_valid),
        .hl_valid      (hl_valid),
        .hl_half       (hl_half),
        .hl_tag        (hl_tag),
        .hl_poison     (hl_poison)
    );

    // dictionary lanes
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            dcmp_lane u_lane (
                .core_clk        (core_clk),
                .rst_n           (core_srst_n),
                .scan_en         (scan_en),
                .pass_valid      (pass_valid),
                .pass_type       (lane_type[2*lane +: 2]),
                .pass_code       (lane_code[32*lane +: 32]),
                .pass_dregion    (pass_dregion),
                .load_issue      (load_issue),
                .dict_addr       (dict_addr),
                .dict_write_data (dict_write_data),
                .command_valid   (command_valid),
                .read_valid      (read_valid),
                .hl_word         (hl_data[32*lane +: 32])
            );
        end
    endgenerate

    // return buffer and link output
    dcmp_rbuf u_rbuf (
        .core_clk      (core_clk),
        .rst_n         (core_srst_n),
        .scan_en       (scan_en),
        .hl_valid      (hl_valid),
        .hl_half       (hl_half),
        .hl_tag        (hl_tag),
        .hl_poison     (hl_poison),
        .hl_data       (hl_data),
        .lc_ready      (lc_ready),
        .lc_valid      (lc_valid),
        .lc_data       (lc_data),
        .lc_last       (lc_last),
        .lc_tag        (lc_tag),
        .lc_poison     (lc_poison),
        .ev_drop       (ev_drop),
        .err_window    (err_window),
        .err_duplicate (err_duplicate)
    );

    // register block and clock crossings
    dcmp_apb u_apb (
        .apb_clk         (apb_clk),
        .apb_srst_n      (apb_srst_n),
        .apb_core_srst_n (apb_core_srst_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .core_clk        (core_clk),
        .core_srst_n     (core_srst_n),
        .core_apb_srst_n (core_apb_srst_n),
        .region_en       (region_en),
        .region_map      (region_map),
        .dict_req        (dict_req),
        .dict_addr       (dict_addr),
        .dict_data       (dict_data),
        .dict_done       (dict_done),
        .ev_line         (ev_line),
        .ev_raw          (ev_raw),
        .ev_poison       (ev_poison),
        .ev_drop         (ev_drop),
        .err_window      (err_window),
        .err_duplicate   (err_duplicate)
    );

    // pass-through bus stages
    dcmp_pt u_pt (
        .core_clk    (core_clk),
        .rst_n       (core_srst_n),
        .scan_en     (scan_en),
        .pt_in_data  (pt_in_data),
        .pt_in_be    (pt_in_be),
        .pt_out_data (pt_out_data),
        .pt_out_be   (pt_out_be)
    );

    // leave the scan chains to the layout
    // Chains are stitched after placement, so scan_in is unread here.
    assign scan_out = 16'd0;

endmodule
