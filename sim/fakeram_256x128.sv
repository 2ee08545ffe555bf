// Simulation model of the 256x128 SRAM macro

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Stuck bits for fault tests. Each +fakeram_stuckN=PATH:BIT:VALUE:FROM_NS:UNTIL_NS
  // (N from 0 to 3) holds BIT at VALUE from FROM_NS until UNTIL_NS in every instance whose
  // hierarchical name contains PATH. Reads return VALUE in that bit, and so do the words
  // written meanwhile, until they are written again.
  localparam int FAULTS = 4;

  string        name = $sformatf("%m");
  logic         faulty;
  logic [127:0] fault_mask [FAULTS];
  logic [127:0] fault_value [FAULTS];
  longint       fault_from [FAULTS];
  longint       fault_until [FAULTS];

  function automatic logic name_contains(input string pattern);
    for (int start = 0; start + pattern.len() <= name.len(); start++)
      if (name.substr(start, start + pattern.len() - 1) == pattern)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string  spec;
    string  fields_text;
    string  pattern;
    int     fields;
    int     stuck_bit;
    int     stuck_value;
    longint from_ns;
    longint until_ns;

    faulty = 1'b0;
    for (int fault = 0; fault < FAULTS; fault++) begin
      fault_mask[fault]  = '0;
      fault_value[fault] = '0;
      fault_from[fault]  = 0;
      fault_until[fault] = 0;
      if ($value$plusargs($sformatf("fakeram_stuck%0d=%%s", fault), spec)) begin

        // Split the fields at the colons
        fields_text = spec;
        for (int index = 0; index < fields_text.len(); index++)
          if (fields_text[index] == ":")
            fields_text[index] = " ";
        fields = $sscanf(fields_text, "%s %d %d %d %d", pattern, stuck_bit, stuck_value, from_ns,
                         until_ns);

        // Take the fault if it names this instance
        if (fields != 5 || stuck_bit < 0 || stuck_bit > 127) begin
          $error("fakeram_stuck%0d=%s is not PATH:BIT:VALUE:FROM_NS:UNTIL_NS with BIT below 128",
                 fault, spec);
        end else if (name_contains(pattern)) begin
          fault_mask[fault][stuck_bit]  = 1'b1;
          fault_value[fault][stuck_bit] = (stuck_value != 0);
          fault_from[fault]             = from_ns;
          fault_until[fault]            = until_ns;
          faulty                        = 1'b1;
          $display("%s: bit %0d stuck at %0d from %0d ns to %0d ns", name, stuck_bit,
                   fault_value[fault][stuck_bit], from_ns, until_ns);
        end
      end
    end
  end

  // Apply the faults that hold at this time
  function automatic logic [127:0] stuck_word(input logic [127:0] word);
    logic [127:0] result;
    result = word;
    for (int fault = 0; fault < FAULTS; fault++)
      if ($realtime >= real'(fault_from[fault]) && $realtime < real'(fault_until[fault]))
        result = (result & ~fault_mask[fault]) | (fault_value[fault] & fault_mask[fault]);
    return result;
  endfunction

  // A write replaces the whole word and the read data of that cycle is the
  // old word. The output is unknown after any cycle without ce_in.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in)
        memory[addr_in] <= faulty ? stuck_word(wd_in) : wd_in;
      rd_out <= faulty ? stuck_word(memory[addr_in]) : memory[addr_in];
    end else begin
      rd_out <= 'x;

      // Corrupt whatever an access with unknown controls could have written
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (int index = 0; index < 256; index++)
            memory[index] <= 'x;
        end else begin
          memory[addr_in] <= 'x;
        end
      end
    end
  end

endmodule
