// ============================================================================
// fakeregfile_128x64.v  --  behavioural model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output wire [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:127];
    reg [63:0] read_q;

    // ========================================================================
    // Fault injection
    // ========================================================================

    // +regfile_fault=ENTRY[,ENTRY...] acts on every instance whose name
    // contains the entry's PATH, whose parts between '*' may be apart. PATH:BIT:VALUE holds read-data bit BIT at
    // VALUE. PATH:BIT:ROW>VICTIM is a coupling fault, where a write that
    // raises bit BIT of row ROW also sets that bit in row VICTIM.
    // Backslashes and blanks are left out of the name, so that escaped
    // netlist names match the RTL's.
    reg [63:0] fault_mask;
    reg [63:0] fault_value;
    reg        coupling_on;
    integer    coupling_bit;
    reg [6:0]  coupling_row;
    reg [6:0]  coupling_victim;

    function automatic string plain_name(input string name);
        string result;
        result = "";
        for (int i = 0; i < name.len(); i++)
            if (name[i] != 8'h5C && name[i] != 8'h20)
                result = {result, name.substr(i, i)};
        return result;
    endfunction

    // The parts of PATH between '*' must stand in the name in that order,
    // because a flattened netlist may rename the levels between them.
    function automatic bit contains(input string text, input string path);
        int    position;
        int    start;
        int    found;
        string part;
        if (path.len() == 0)
            return 1'b0;
        position = 0;
        start    = 0;
        for (int i = 0; i <= path.len(); i++)
            if (i == path.len() || path[i] == 8'h2A) begin
                if (i > start) begin
                    part  = path.substr(start, i - 1);
                    found = -1;
                    for (int j = position; j + part.len() <= text.len() && found < 0; j++)
                        if (text.substr(j, j + part.len() - 1) == part)
                            found = j;
                    if (found < 0)
                        return 1'b0;
                    position = found + part.len();
                end
                start = i + 1;
            end
        return 1'b1;
    endfunction

    // one entry of the list
    task automatic add_fault(input string name, input string entry);
        int    first;
        int    second;
        int    bit_number;
        string path;
        string number;
        string value;
        string row;
        string victim;
        first  = -1;
        second = -1;
        for (int i = entry.len() - 1; i >= 0; i--)
            if (entry[i] == 8'h3A) begin
                if (second < 0)
                    second = i;
                else if (first < 0)
                    first = i;
            end
        if (first <= 0 || second <= first + 1 || second >= entry.len() - 1) begin
            $display("fakeregfile_128x64: bad fault entry '%s'", entry);
            return;
        end
        path       = entry.substr(0, first - 1);
        number     = entry.substr(first + 1, second - 1);
        value      = entry.substr(second + 1, entry.len() - 1);
        bit_number = number.atoi();
        if (bit_number < 0 || bit_number > 63) begin
            $display("fakeregfile_128x64: bad fault bit in '%s'", entry);
            return;
        end
        if (!contains(name, path))
            return;
        for (int i = 0; i < value.len(); i++)
            if (value[i] == 8'h3E) begin
                row             = value.substr(0, i - 1);
                victim          = value.substr(i + 1, value.len() - 1);
                coupling_on     = 1'b1;
                coupling_bit    = bit_number;
                coupling_row    = row.atoi();
                coupling_victim = victim.atoi();
                return;
            end
        fault_mask[bit_number]  = 1'b1;
        fault_value[bit_number] = value.atoi() != 0;
    endtask

    string instance_name;
    string fault_list;
    int    entry_start;

    initial begin
        fault_mask      = 64'd0;
        fault_value     = 64'd0;
        coupling_on     = 1'b0;
        coupling_bit    = 0;
        coupling_row    = 7'd0;
        coupling_victim = 7'd0;
        if ($value$plusargs("regfile_fault=%s", fault_list)) begin
            instance_name = plain_name($sformatf("%m"));
            entry_start   = 0;
            for (int i = 0; i <= fault_list.len(); i++)
                if (i == fault_list.len() || fault_list[i] == 8'h2C) begin
                    if (i > entry_start)
                        add_fault(instance_name, fault_list.substr(entry_start, i - 1));
                    entry_start = i + 1;
                end
            if (fault_mask != 64'd0)
                $display("fakeregfile_128x64: %s read bits %h held at %h", instance_name, fault_mask,
                         fault_value & fault_mask);
            if (coupling_on)
                $display("fakeregfile_128x64: %s bit %0d raised in row %0d sets row %0d", instance_name,
                         coupling_bit, coupling_row, coupling_victim);
        end
    end

    // ========================================================================
    // Ports
    // ========================================================================

    // registered read
    always @(posedge rclk) begin
        if (ren_in) begin
            read_q <= memory[raddr_in];
        end
    end

    assign rdata_out = (read_q & ~fault_mask) | (fault_value & fault_mask);

    // Both ports update through non-blocking assignments, so a read and a
    // write of one row at one edge return the old data.
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            if (coupling_on && waddr_in == coupling_row && !memory[waddr_in][coupling_bit]
                && wmask_in[coupling_bit] && wdata_in[coupling_bit])
                memory[coupling_victim][coupling_bit] <= 1'b1;
        end
    end

endmodule
