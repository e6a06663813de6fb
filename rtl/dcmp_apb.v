// APB register block and its clock-domain crossings

module dcmp_apb (
    input         apb_clk,
    input         apb_srst_n,
    input         apb_core_srst_n,
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [11:0] apb_paddr,
    input  [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,
    input         core_clk,
    input         core_srst_n,
    input         core_apb_srst_n,
    output [7:0]  region_en,
    output [23:0] region_map,
    output        dict_req,
    output [8:0]  dict_addr,
    output [31:0] dict_data,
    input         dict_done,
    input         ev_line,
    input         ev_raw,
    input         ev_poison,
    input         ev_drop,
    input         err_window,
    input         err_duplicate
);

    wire        request;
    wire        request_sync;
    wire        acknowledge;
    wire        acknowledge_sync;
    wire        hold_write;
    wire [5:0]  hold_address;
    wire [31:0] hold_data;
    wire [31:0] read_data;

    // serve the APB side
    dcmp_apb_slave u_slave (
        .apb_clk          (apb_clk),
        .rst_n            (apb_srst_n),
        .core_rst_n       (apb_core_srst_n),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .request          (request),
        .hold_write       (hold_write),
        .hold_address     (hold_address),
        .hold_data        (hold_data),
        .acknowledge_sync (acknowledge_sync),
        .read_data        (read_data)
    );

    // synchronise the request and the acknowledge
    // Each is a level that changes once per access and holds until the other
    // side has answered it, at least five apb_clk cycles (50 ns), against the
    // 0.943 ns and 10 ns periods that sample them. A reset can cut a level
    // short, and the ends of both sides then reset together.
    dcmp_sync u_request_sync (
        .clk (core_clk),
        .d   (request),
        .q   (request_sync)
    );

    dcmp_sync u_acknowledge_sync (
        .clk (apb_clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // keep the core-side registers
    dcmp_apb_regs u_regs (
        .core_clk      (core_clk),
        .rst_n         (core_srst_n),
        .apb_rst_n     (core_apb_srst_n),
        .request_sync  (request_sync),
        .hold_write    (hold_write),
        .hold_address  (hold_address),
        .hold_data     (hold_data),
        .acknowledge   (acknowledge),
        .read_data     (read_data),
        .region_en     (region_en),
        .region_map    (region_map),
        .dict_req      (dict_req),
        .dict_addr     (dict_addr),
        .dict_data     (dict_data),
        .dict_done     (dict_done),
        .ev_line       (ev_line),
        .ev_raw        (ev_raw),
        .ev_poison     (ev_poison),
        .ev_drop       (ev_drop),
        .err_window    (err_window),
        .err_duplicate (err_duplicate)
    );

endmodule
