// Dictionary lane

module dcmp_lane (
    input         core_clk,
    input         rst_n,
    input         scan_en,
    input         pass_valid,
    input  [1:0]  pass_type,
    input  [31:0] pass_code,
    input  [2:0]  pass_dregion,
    input         load_issue,
    input  [8:0]  dict_addr,
    input  [31:0] dict_write_data,
    input         command_valid,
    input         read_valid,
    output [31:0] hl_word
);

    reg         bank0_enable_q;
    reg         bank1_enable_q;
    reg         write_q;
    reg  [7:0]  command_row_q;
    reg  [1:0]  command_type_q;
    reg  [31:0] command_literal_q;
    reg         read_upper0_q;
    reg         read_upper1_q;
    reg         read_lower0_q;
    reg         read_lower1_q;
    reg  [31:0] read_literal_q;
    reg  [31:0] hl_word_q;
    wire [31:0] bank0_data;
    wire [31:0] bank1_data;
    wire        command_clock;
    wire        read_clock;
    wire        hl_clock;

    // enable one bank for a match or a load
    wire pass_match = pass_valid & (pass_type[0] ^ pass_type[1]);
    wire bank0_enable = (pass_match & ~pass_code[5]) | (load_issue & ~dict_addr[5]);
    wire bank1_enable = (pass_match & pass_code[5]) | (load_issue & dict_addr[5]);

    // register the macro enables
    always @(posedge core_clk) begin
        if (!rst_n) begin
            bank0_enable_q <= 1'b0;
            bank1_enable_q <= 1'b0;
            write_q <= 1'b0;
        end else begin
            bank0_enable_q <= bank0_enable;
            bank1_enable_q <= bank1_enable;
            write_q <= load_issue;
        end
    end

    // register the row, type and code beside the macros
    dcmp_icg u_gate_command (
        .clk     (core_clk),
        .en      (pass_valid | load_issue),
        .scan_en (scan_en),
        .gclk    (command_clock)
    );

    always @(posedge command_clock) begin
        if (load_issue) begin
            command_row_q <= {dict_addr[8:6], dict_addr[4:0]};
        end else begin
            command_row_q <= {pass_dregion, pass_code[4:0]};
        end
        command_type_q <= pass_type;
        command_literal_q <= pass_code;
    end

    // read or write the two banks
    dcmp_dict_ram u_bank0 (
        .rd_out  (bank0_data),
        .addr_in (command_row_q),
        .we_in   (write_q),
        .wd_in   (dict_write_data),
        .clk     (core_clk),
        .ce_in   (bank0_enable_q)
    );

    dcmp_dict_ram u_bank1 (
        .rd_out  (bank1_data),
        .addr_in (command_row_q),
        .we_in   (write_q),
        .wd_in   (dict_write_data),
        .clk     (core_clk),
        .ce_in   (bank1_enable_q)
    );

    // decide the merge while the macros read
    // A load never shares a cycle with a pass, so in a pass cycle each bank
    // enable means a match read from that bank.
    wire command_full = (command_type_q == 2'b01);
    wire command_partial = (command_type_q == 2'b10);
    wire command_literal = (command_type_q == 2'b11);

    dcmp_icg u_gate_read (
        .clk     (core_clk),
        .en      (command_valid),
        .scan_en (scan_en),
        .gclk    (read_clock)
    );

    always @(posedge read_clock) begin
        read_upper0_q <= bank0_enable_q;
        read_upper1_q <= bank1_enable_q;
        read_lower0_q <= bank0_enable_q & command_full;
        read_lower1_q <= bank1_enable_q & command_full;
        if (command_literal) begin
            read_literal_q <= command_literal_q;
        end else if (command_partial) begin
            read_literal_q <= {24'd0, command_literal_q[13:6]};
        end else begin
            read_literal_q <= 32'd0;
        end
    end

    // select the bank and merge the literal
    wire [31:0] bank0_mask = {{24{read_upper0_q}}, {8{read_lower0_q}}};
    wire [31:0] bank1_mask = {{24{read_upper1_q}}, {8{read_lower1_q}}};
    wire [31:0] word = (bank0_data & bank0_mask) | (bank1_data & bank1_mask) | read_literal_q;

    // register the word straight after the read
    dcmp_icg u_gate_hl (
        .clk     (core_clk),
        .en      (read_valid),
        .scan_en (scan_en),
        .gclk    (hl_clock)
    );

    always @(posedge hl_clock) begin
        hl_word_q <= word;
    end

    assign hl_word = hl_word_q;

endmodule
