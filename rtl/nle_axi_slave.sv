// AXI4-Lite slave protocol on the configuration clock, with one write and one read outstanding.
module nle_axi_slave (
    input  logic        cfg_clk,
    input  logic        cfg_reset,
    input  logic        port_enable,       // low from the fall of cfg_rst_n, at once
    input  logic        core_port_hold,    // core domain asks for the port to close

    // AXI4-LITE
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    // REGISTER FILE
    output logic        write_decide,      // the issued write is decided at the next edge
    output logic [11:0] write_address,
    output logic [31:0] write_data,
    output logic [3:0]  write_strobe,
    input  logic        write_error,
    output logic        read_decide,       // the issued read is decided at the next edge
    output logic [11:0] read_address,
    input  logic        read_error,
    input  logic        read_window,
    input  logic [31:0] read_data,
    input  logic [31:0] monitor_data       // error monitor words, zero at every other address
);

    logic port_closed;
    logic port_open;
    logic write_response_valid;
    logic read_response_valid;
    logic address_taken;
    logic data_taken;
    logic write_issued;
    logic write_response_error;
    logic address_handshake;
    logic data_handshake;
    logic response_handshake;
    logic read_taken;
    logic read_issued;
    logic read_decided;
    logic read_decided_error;
    logic read_decided_window;
    logic read_window_waiting;
    logic read_response_error;
    logic read_handshake;
    logic read_data_handshake;
    logic read_data_load;

    // PORT CLOSE
    // The close request is a core register, so it is sampled here to keep every ready a configuration register output.
    always_ff @(posedge cfg_clk) begin
        port_closed <= core_port_hold;
    end

    // The synchronized reset clears the slave at the third edge after cfg_rst_n falls. Until then the port
    // enable, which falls with the pin, holds every ready and response valid low, so that no handshake is
    // made and no response is given while cfg_rst_n is low.
    assign port_open = port_enable & ~cfg_reset & ~port_closed;
    assign s_axi_bvalid = write_response_valid & port_enable;
    assign s_axi_rvalid = read_response_valid & port_enable;

    // HANDSHAKES
    assign s_axi_awready = port_open & ~address_taken;
    assign s_axi_wready = port_open & ~data_taken;
    assign s_axi_arready = port_open & ~read_taken;
    assign address_handshake = s_axi_awvalid & s_axi_awready;
    assign data_handshake = s_axi_wvalid & s_axi_wready;
    assign response_handshake = s_axi_bvalid & s_axi_bready;
    assign read_handshake = s_axi_arvalid & s_axi_arready;
    assign read_data_handshake = s_axi_rvalid & s_axi_rready;

    // WRITE CONTROL
    always_ff @(posedge cfg_clk) begin
        if (cfg_reset) begin
            address_taken <= 1'b0;
            data_taken <= 1'b0;
            write_issued <= 1'b0;
            write_response_valid <= 1'b0;
            write_response_error <= 1'b0;
        end else begin
            if (address_handshake) begin
                address_taken <= 1'b1;
            end else if (response_handshake) begin
                address_taken <= 1'b0;
            end
            if (data_handshake) begin
                data_taken <= 1'b1;
            end else if (response_handshake) begin
                data_taken <= 1'b0;
            end
            write_issued <= (address_taken | address_handshake) & (data_taken | data_handshake) & ~(address_taken & data_taken);
            if (write_issued) begin
                write_response_valid <= 1'b1;
                write_response_error <= write_error;
            end else if (response_handshake) begin
                write_response_valid <= 1'b0;
            end
        end
    end

    // WRITE ADDRESS AND DATA
    always_ff @(posedge cfg_clk) begin
        if (address_handshake) begin
            write_address <= s_axi_awaddr;
        end
        if (data_handshake) begin
            write_data <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
    end

    assign write_decide = write_issued & ~cfg_reset;
    assign s_axi_bresp = {write_response_error, 1'b0};

    // READ CONTROL
    // Register reads answer two edges after the handshake and window reads three.
    assign read_data_load = (read_decided & ~read_decided_window) | read_window_waiting;

    always_ff @(posedge cfg_clk) begin
        if (cfg_reset) begin
            read_taken <= 1'b0;
            read_issued <= 1'b0;
            read_decided <= 1'b0;
            read_window_waiting <= 1'b0;
            read_response_valid <= 1'b0;
            read_response_error <= 1'b0;
        end else begin
            if (read_handshake) begin
                read_taken <= 1'b1;
            end else if (read_data_handshake) begin
                read_taken <= 1'b0;
            end
            read_issued <= read_handshake;
            read_decided <= read_issued;
            read_window_waiting <= read_decided & read_decided_window;
            if (read_data_load) begin
                read_response_valid <= 1'b1;
                read_response_error <= read_decided_error;
            end else if (read_data_handshake) begin
                read_response_valid <= 1'b0;
            end
        end
    end

    // READ ADDRESS, DECISION AND DATA
    always_ff @(posedge cfg_clk) begin
        if (read_handshake) begin
            read_address <= s_axi_araddr;
        end
        if (read_issued) begin
            read_decided_error <= read_error;
            read_decided_window <= read_window;
        end
        if (read_data_load) begin
            s_axi_rdata <= (read_decided_error ? 32'd0 : read_data) | monitor_data;
        end
    end

    assign read_decide = read_issued & ~cfg_reset;
    assign s_axi_rresp = {read_response_error, 1'b0};

endmodule
