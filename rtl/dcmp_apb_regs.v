// Core-side registers and the core end of the register crossing

module dcmp_apb_regs (
    input             core_clk,
    input             rst_n,
    input             apb_rst_n,
    input             request_sync,
    input             hold_write,
    input      [5:0]  hold_address,
    input      [31:0] hold_data,
    output reg        acknowledge,
    output reg [31:0] read_data,
    output reg [7:0]  region_en,
    output reg [23:0] region_map,
    output reg        dict_req,
    output     [8:0]  dict_addr,
    output reg [31:0] dict_data,
    input             dict_done,
    input             ev_line,
    input             ev_raw,
    input             ev_poison,
    input             ev_drop,
    input             err_window,
    input             err_duplicate
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] APPLY = 2'd1;
    localparam [1:0] LOAD = 2'd2;
    localparam [1:0] ANSWER = 2'd3;

    reg  [1:0]  state;
    reg  [1:0]  settle;
    reg         capture_write;
    reg  [5:0]  capture_address;
    reg  [31:0] capture_data;
    reg         dict_autoinc;
    reg  [2:0]  status;
    reg  [8:0]  dict_address;
    wire [31:0] lines;
    wire [31:0] raw_lines;
    wire [31:0] poisoned;
    wire [31:0] dropped;
    wire [31:0] dict_words;
    reg  [31:0] read_value;
    reg         line_event;
    reg         raw_event;
    reg         poison_event;
    reg         drop_event;
    reg         window_event;
    reg         duplicate_event;
    reg         word_event;

    // detect a new request
    // The handshake end resets on either domain's reset. A dictionary load
    // left by an APB reset still runs to dict_done before the next request.
    wire handshake_rst_n = rst_n & apb_rst_n;
    wire pending = request_sync ^ acknowledge;
    wire settled = (settle == 2'd3);
    wire start = settled & (state == IDLE) & pending & ~dict_req;

    // wait three cycles after a reset before comparing
    // The APB side has cleared its request before this side leaves reset: an
    // APB reset arrives here through the APB side's own synchroniser, and the
    // core reset lasts at least 65 cycles (61 ns), against at most four
    // apb_clk edges (40 ns) for the APB side to take it. Three more cycles
    // flush any earlier toggle out of the synchroniser.
    always @(posedge core_clk) begin
        if (!handshake_rst_n) begin
            settle <= 2'd0;
        end else if (!settled) begin
            settle <= settle + 2'd1;
        end
    end

    // decode the applied access
    wire apply_write = (state == APPLY) & capture_write;
    wire apply_read = (state == APPLY) & ~capture_write;
    wire control_write = apply_write & (capture_address == 6'd1);
    wire status_write = apply_write & (capture_address == 6'd2);
    wire region_write = apply_write & (capture_address[5:3] == 3'd2);
    wire dict_address_write = apply_write & (capture_address == 6'd32);
    wire dict_data_write = apply_write & (capture_address == 6'd33);
    wire counters_clear = control_write & capture_data[1];
    wire [2:0] status_clear = {3{status_write}} & capture_data[2:0];
    wire [2:0] status_set = {poison_event, duplicate_event, window_event};
    wire [2:0] region_index = capture_address[2:0];

    // step the handshake
    always @(posedge core_clk) begin
        if (!handshake_rst_n) begin
            state <= IDLE;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= APPLY;
                    end
                end
                APPLY: begin
                    if (dict_data_write) begin
                        state <= LOAD;
                    end else begin
                        state <= ANSWER;
                    end
                end
                LOAD: begin
                    if (dict_done) begin
                        state <= ANSWER;
                    end
                end
                default: begin
                    acknowledge <= ~acknowledge;
                    state <= IDLE;
                end
            endcase
        end
    end

    // capture the held request words
    // The APB side holds them from a cycle before the request toggles until
    // the acknowledge returns, and start follows the synchronised request.
    always @(posedge core_clk) begin
        if (start) begin
            capture_write <= hold_write;
            capture_address <= hold_address;
            capture_data <= hold_data;
        end
    end

    integer entry;

    // write the control, status and region registers
    // Each table entry has its own write enable, so that every tool reads
    // the same function; a variable part-select on the left side did not.
    always @(posedge core_clk) begin
        if (!rst_n) begin
            dict_autoinc <= 1'b1;
            status <= 3'd0;
            region_en <= 8'hFF;
            region_map <= {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
        end else begin
            status <= (status & ~status_clear) | status_set;
            if (control_write) begin
                dict_autoinc <= capture_data[0];
            end
            for (entry = 0; entry < 8; entry = entry + 1) begin
                if (region_write && region_index == entry) begin
                    region_en[entry] <= capture_data[8];
                    region_map[3*entry +: 3] <= capture_data[2:0];
                end
            end
        end
    end

    // load dictionary words
    always @(posedge core_clk) begin
        if (!rst_n) begin
            dict_req <= 1'b0;
            dict_address <= 9'd0;
            dict_data <= 32'd0;
        end else begin
            if (dict_data_write) begin
                dict_req <= 1'b1;
                dict_data <= capture_data;
            end else if (dict_done) begin
                dict_req <= 1'b0;
            end
            if (dict_address_write) begin
                dict_address <= capture_data[8:0];
            end else if (dict_done & dict_autoinc) begin
                dict_address <= dict_address + 9'd1;
            end
        end
    end

    assign dict_addr = dict_address;

    // register the events
    // They come from the far ends of the pipeline, and a register keeps the
    // carry chains of the counters local. A count lags its event by a cycle.
    always @(posedge core_clk) begin
        if (!rst_n) begin
            line_event <= 1'b0;
            raw_event <= 1'b0;
            poison_event <= 1'b0;
            drop_event <= 1'b0;
            window_event <= 1'b0;
            duplicate_event <= 1'b0;
            word_event <= 1'b0;
        end else begin
            line_event <= ev_line;
            raw_event <= ev_raw;
            poison_event <= ev_poison;
            drop_event <= ev_drop;
            window_event <= err_window;
            duplicate_event <= err_duplicate;
            word_event <= dict_done;
        end
    end

    // count events
    // A clear wins over an event in the same cycle. Each counter carries into
    // its upper 24 bits from a register, so that no 32-bit carry chain is left.
    wire count_clear = !rst_n || counters_clear;

    dcmp_counter u_lines (.clk(core_clk), .clear(count_clear), .event_in(line_event), .count(lines));
    dcmp_counter u_raw_lines (.clk(core_clk), .clear(count_clear), .event_in(raw_event), .count(raw_lines));
    dcmp_counter u_poisoned (.clk(core_clk), .clear(count_clear), .event_in(poison_event), .count(poisoned));
    dcmp_counter u_dropped (.clk(core_clk), .clear(count_clear), .event_in(drop_event), .count(dropped));
    dcmp_counter u_dict_words (.clk(core_clk), .clear(count_clear), .event_in(word_event), .count(dict_words));

    // select the read value
    wire       region_enable = region_en[region_index];
    wire [2:0] region_target = region_map[3*region_index +: 3];

    always @(*) begin
        case (capture_address)
            6'd0: read_value = 32'h44434D50;
            6'd1: read_value = {31'd0, dict_autoinc};
            6'd2: read_value = {29'd0, status};
            6'd4: read_value = lines;
            6'd5: read_value = raw_lines;
            6'd6: read_value = poisoned;
            6'd7: read_value = dropped;
            6'd8: read_value = dict_words;
            6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23: read_value = {23'd0, region_enable, 5'd0, region_target};
            6'd32: read_value = {23'd0, dict_address};
            6'd33: read_value = dict_data;
            default: read_value = 32'd0;
        endcase
    end

    // hold the read value for the APB side
    // It stays unchanged from a cycle before the acknowledge toggles until the
    // next request, and no reset touches it, so the APB capture is stable.
    always @(posedge core_clk) begin
        if (apply_read) begin
            read_data <= read_value;
        end
    end

endmodule
