// March elements seen at the pins of each bank macro, for the MBIST runs on the RTL and the netlist
module mbist_march_monitor (
  input wire        wclk,
  input wire        wen_in,
  input wire [6:0]  waddr_in,
  input wire [63:0] wdata_in,
  input wire        ren_in,
  input wire [6:0]  raddr_in,
  input wire [63:0] rdata_out
);

  int bank;
  int element_count;

  // last solid word written at each address: "0", "1", or "x" for anything else
  string written [128];

  // operations at the current address, and the element they extend
  int address = -1;
  string operations;
  int address_wrong;
  string pattern;
  int last_address;
  int step;
  int addresses;
  int element_wrong;

  int read_address = -1;
  string read_expected;

  initial begin : find_bank
    string path;
    path = $sformatf("%m");
    bank = -1;
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 6) == "g_bank[") begin
        bank = path.substr(i + 7, path.len() - 1).atoi();
        break;
      end
    foreach (written[a])
      written[a] = "x";
  end

  // An element is one pattern of operations on every address in one direction.
  function automatic void close_element();
    bit solid = addresses == 128 && step != 0;
    for (int i = 0; i < pattern.len(); i++)
      if (pattern[i] == "x")
        solid = 0;
    if (solid) begin
      string direction = "up";
      if (step < 0)
        direction = "down";
      element_count++;
      $display("march bank %0d element %0d: %s(%s), %0d wrong reads", bank, element_count, direction, pattern,
               element_wrong);
    end
    addresses = 0;
    element_wrong = 0;
  endfunction

  function automatic bit extends_element();
    if (addresses == 0 || operations != pattern)
      return 0;
    if (addresses == 1)
      return address - last_address == 1 || address - last_address == -1;
    return address - last_address == step;
  endfunction

  function automatic void close_address();
    if (address < 0)
      return;
    if (extends_element()) begin
      step = address - last_address;
      addresses++;
      last_address = address;
      element_wrong += address_wrong;
    end else begin
      close_element();
      pattern = operations;
      last_address = address;
      step = 0;
      addresses = 1;
      element_wrong = address_wrong;
    end
    address = -1;
  endfunction

  // Consecutive elements can meet on one address (up ends at 127, down starts there), so an
  // address whose operations already make up the element's pattern is closed before the next one.
  function automatic void note_operation(int operation_address, string operation);
    if (operation_address == address && !extends_element())
      operations = {operations, ",", operation};
    else begin
      close_address();
      address = operation_address;
      operations = operation;
      address_wrong = 0;
    end
  endfunction

  // Both ports run on the bank clock. A read's word is taken at the next edge, before the macro
  // drives the next one, and it counts for the address that is still current then. The march
  // uses one port a cycle, so a cycle with both ports or neither ends the element.
  always @(posedge wclk) begin
    string value;
    if (read_address >= 0 && read_expected != "x"
        && rdata_out !== (read_expected == "1" ? {64{1'b1}} : 64'h0))
      address_wrong++;
    read_address = -1;

    if (wen_in == ren_in) begin
      close_address();
      close_element();
    end else if (ren_in) begin
      read_address = raddr_in;
      read_expected = written[raddr_in];
      note_operation(raddr_in, {"r", written[raddr_in]});
    end

    if (wen_in) begin
      value = wdata_in == 64'h0 ? "0" : wdata_in == {64{1'b1}} ? "1" : "x";
      if (!ren_in)
        note_operation(waddr_in, {"w", value});
      written[waddr_in] = value;
    end
  end

endmodule

bind fakeregfile_128x64 mbist_march_monitor u_march_monitor (
  .wclk      (wclk),
  .wen_in    (wen_in),
  .waddr_in  (waddr_in),
  .wdata_in  (wdata_in),
  .ren_in    (ren_in),
  .raddr_in  (raddr_in),
  .rdata_out (rdata_out)
);
