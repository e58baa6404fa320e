module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  localparam int FAULT_WORD = 37;
  localparam int FAULT_BIT = 41;

  logic [63:0] memory [64];
  logic        faulty;

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A test can give one instance a stuck-at-1 cell with
  // +sram_fault=PART,PART,... where every part must occur in the instance's
  // path. BIST runs use it to see the march fail.
  initial begin
    string request;
    string path;
    string part;
    int from;
    faulty = 1'b0;
    if ($value$plusargs("sram_fault=%s", request)) begin
      path = $sformatf("%m");
      faulty = 1'b1;
      from = 0;
      for (int index = 0; index <= request.len(); index++) begin
        if (index == request.len() || request[index] == ",") begin
          part = request.substr(from, index - 1);
          if (!contains(path, part))
            faulty = 1'b0;
          from = index + 1;
        end
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (faulty && raddr_in == 6'(FAULT_WORD))
        rdata_out[FAULT_BIT] <= 1'b1;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
