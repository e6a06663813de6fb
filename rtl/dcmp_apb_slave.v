// APB3 slave, APB side of the register crossing

module dcmp_apb_slave (
    input             apb_clk,
    input             rst_n,
    input             core_rst_n,
    input             apb_psel,
    input             apb_penable,
    input             apb_pwrite,
    input      [11:0] apb_paddr,
    input      [31:0] apb_pwdata,
    output reg [31:0] apb_prdata,
    output reg        apb_pready,
    output reg        apb_pslverr,
    output reg        request,
    output reg        hold_write,
    output reg [5:0]  hold_address,
    output reg [31:0] hold_data,
    input             acknowledge_sync,
    input      [31:0] read_data
);

    reg busy;
    reg sent;

    // decode the mapped word addresses
    wire [5:0] word = apb_paddr[7:2];
    wire       aligned = (apb_paddr[1:0] == 2'd0);
    wire       in_page = (apb_paddr[11:8] == 4'd0);
    wire       register_word = (word <= 6'd2) | ((word >= 6'd4) & (word <= 6'd8));
    wire       region_word = (word >= 6'd16) & (word <= 6'd23);
    wire       dictionary_word = (word == 6'd32) | (word == 6'd33);
    wire       mapped = aligned & in_page & (register_word | region_word | dictionary_word);

    // start an access outside the last cycle of the previous one
    // An access may also start from its access phase, because its setup phase
    // can fall in the last cycles of an APB reset.
    wire last_cycle = apb_penable & apb_pready;
    wire start = apb_psel & ~busy & ~last_cycle;
    wire refuse = start & (~mapped | ~core_rst_n);
    wire accept = start & mapped & core_rst_n;
    wire abort = busy & ~core_rst_n;
    wire answer = busy & sent & core_rst_n & (acknowledge_sync == request);

    // sequence each access
    always @(posedge apb_clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            sent <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= refuse | abort | answer;
            apb_pslverr <= refuse | abort;
            if (accept) begin
                busy <= 1'b1;
                sent <= 1'b0;
            end else if (abort | answer) begin
                busy <= 1'b0;
                sent <= 1'b0;
            end else if (busy) begin
                sent <= 1'b1;
            end
        end
    end

    // hold the request words for the core side
    always @(posedge apb_clk) begin
        if (!rst_n) begin
            hold_write <= 1'b0;
            hold_address <= 6'd0;
            hold_data <= 32'd0;
        end else if (accept) begin
            hold_write <= apb_pwrite;
            hold_address <= word;
            hold_data <= apb_pwdata;
        end
    end

    // toggle the request one cycle after the words are held
    // The request resets on either domain's reset, as the acknowledge does.
    // The core reset reaches this side held for at least 65 core_clk cycles,
    // and the APB reset reaches the core only from this side's synchroniser,
    // so both ends are in reset together and no stale toggle survives.
    always @(posedge apb_clk) begin
        if (!rst_n || !core_rst_n) begin
            request <= 1'b0;
        end else if (busy & ~sent) begin
            request <= ~request;
        end
    end

    // capture the read word when the acknowledge arrives
    // read_data is a core-domain register held from before the acknowledge
    // toggles until the next request, so only the answer enables it here.
    always @(posedge apb_clk) begin
        if (answer) begin
            apb_prdata <= read_data;
        end else if (refuse | abort) begin
            apb_prdata <= 32'd0;
        end
    end

endmodule
