// Two-port SRAM macros of the kit, modelled from their datasheets, with an optional stuck bit

// Shared by both sizes. Each port has a functional and a BIST side, and *_BIST_EN picks one.
// The datasheet allows no operation on the edges before and after a change of *_BIST_EN and
// has no conflict handling, so both cases give an undefined word here. A mode-change fault is
// also reported as an error, because the data it spoils may never be read.
module ntff_sram_model #(
  parameter int WORDS  = 1024,
  parameter int ADDR_W = 10
) (
  input  logic              A_CLK,
  input  logic              A_MEN,
  input  logic              A_WEN,
  input  logic              A_REN,
  input  logic [ADDR_W-1:0] A_ADDR,
  input  logic [31:0]       A_DIN,
  input  logic              A_DLY,
  output logic [31:0]       A_DOUT,
  input  logic [31:0]       A_BM,
  input  logic              A_BIST_CLK,
  input  logic              A_BIST_EN,
  input  logic              A_BIST_MEN,
  input  logic              A_BIST_WEN,
  input  logic              A_BIST_REN,
  input  logic [ADDR_W-1:0] A_BIST_ADDR,
  input  logic [31:0]       A_BIST_DIN,
  input  logic [31:0]       A_BIST_BM,
  input  logic              B_CLK,
  input  logic              B_MEN,
  input  logic              B_WEN,
  input  logic              B_REN,
  input  logic [ADDR_W-1:0] B_ADDR,
  input  logic [31:0]       B_DIN,
  input  logic              B_DLY,
  output logic [31:0]       B_DOUT,
  input  logic [31:0]       B_BM,
  input  logic              B_BIST_CLK,
  input  logic              B_BIST_EN,
  input  logic              B_BIST_MEN,
  input  logic              B_BIST_WEN,
  input  logic              B_BIST_REN,
  input  logic [ADDR_W-1:0] B_BIST_ADDR,
  input  logic [31:0]       B_BIST_DIN,
  input  logic [31:0]       B_BIST_BM
);

  logic [31:0] words [WORDS];

  // selected side of each port
  logic              clock [2];
  logic              bist [2];
  logic              enable [2];
  logic              write [2];
  logic              read [2];
  logic [ADDR_W-1:0] address [2];
  logic [31:0]       data [2];
  logic [31:0]       mask [2];
  logic              any_enable [2];
  logic [31:0]       dout [2];

  assign bist[0] = A_BIST_EN;
  assign clock[0] = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable[0] = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write[0] = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read[0] = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address[0] = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data[0] = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask[0] = A_BIST_EN ? A_BIST_BM : A_BM;
  assign any_enable[0] = A_MEN | A_BIST_MEN;
  assign A_DOUT = dout[0];

  assign bist[1] = B_BIST_EN;
  assign clock[1] = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign enable[1] = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign write[1] = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign read[1] = B_BIST_EN ? B_BIST_REN : B_REN;
  assign address[1] = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign data[1] = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign mask[1] = B_BIST_EN ? B_BIST_BM : B_BM;
  assign any_enable[1] = B_MEN | B_BIST_MEN;
  assign B_DOUT = dout[1];

  // stuck bit
  // +sram_stuck=PATH:WORD:BIT:LEVEL holds one bit of one word at LEVEL in every instance whose
  // path contains PATH. Brackets are dropped from the path first, so g_bank[0] is given as
  // g_bank0 and the plusarg needs no quoting in a shell. A '*' in PATH stands for any text, since
  // a gate-level simulation renames generate scopes (u_part0.u_g_bank0 for u_part0.g_bank0).
  string path;
  int    stuck_word = -1;
  int    stuck_bit;
  bit    stuck_level;

  function automatic string plain_path(string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++)
      if (!(text[i] inside {"[", "]", "\\", " "}))
        result = {result, text.substr(i, i)};
    return result;
  endfunction

  function automatic bit contains(string text, string pattern);
    int    start;
    int    found;
    string part;
    start = 0;
    part = "";
    for (int p = 0; p <= pattern.len(); p++)
      if (p == pattern.len() || pattern[p] == "*") begin
        found = -1;
        for (int i = start; i + part.len() <= text.len() && found < 0; i++)
          if (text.substr(i, i + part.len() - 1) == part)
            found = i;
        if (part.len() > 0 && found < 0)
          return 1'b0;
        if (part.len() > 0)
          start = found + part.len();
        part = "";
      end
      else
        part = {part, pattern.substr(p, p)};
    return 1'b1;
  endfunction

  string request;
  string field [4];
  int    count;

  initial begin
    path = plain_path($sformatf("%m"));
    if ($value$plusargs("sram_stuck=%s", request)) begin
      count = 0;
      field[0] = "";
      for (int i = 0; i < request.len(); i++)
        if (request[i] == ":" && count < 3) begin
          count++;
          field[count] = "";
        end
        else
          field[count] = {field[count], request.substr(i, i)};
      if (count != 3)
        $error("+sram_stuck=%s: expected PATH:WORD:BIT:LEVEL", request);
      else if (field[0].len() > 0 && contains(path, field[0])) begin
        stuck_word = field[1].atoi();
        stuck_bit = field[2].atoi();
        stuck_level = field[3].atoi() != 0;
        $display("%s: bit %0d of word %0d stuck at %0d", path, stuck_bit, stuck_word, stuck_level);
      end
    end
  end

  function automatic logic [31:0] stored(int word, logic [31:0] value);
    if (word == stuck_word)
      value[stuck_bit] = stuck_level;
    return value;
  endfunction

  // X in a four-state simulator, random bits in a two-state one
  function automatic logic [31:0] undefined(logic [31:0] value);
    return ~value ^ 32'bx;
  endfunction

  // accesses
  // Each port keeps its last read and write, so that the second of two accesses to one word in
  // the same time step can spoil the first.
  time               read_time [2] = '{-1, -1};
  time               write_time [2] = '{-1, -1};
  logic [ADDR_W-1:0] read_word [2];
  logic [ADDR_W-1:0] write_word [2];

  for (genvar p = 0; p < 2; p++) begin : g_port
    localparam int OTHER = 1 - p;
    logic last_bist;
    logic last_enable;
    bit   started;

    always @(posedge clock[p]) begin
      bit          mode_fault;
      logic [31:0] value;

      // no operation next to a change of *_BIST_EN
      mode_fault = started && bist[p] !== last_bist && (any_enable[p] || last_enable);
      if (mode_fault)
        $error("%s: port %s enabled on an edge next to a change of its BIST_EN", path, p == 0 ? "A" : "B");
      last_bist = bist[p];
      last_enable = any_enable[p];
      started = 1'b1;

      if (enable[p] === 1'b1 && write[p] === 1'b1) begin
        value = stored(int'(address[p]), (words[address[p]] & ~mask[p]) | (data[p] & mask[p]));
        if (mode_fault || (write_time[OTHER] == $time && write_word[OTHER] == address[p]))
          value = undefined(value);
        words[address[p]] <= value;
        write_time[p] = $time;
        write_word[p] = address[p];
        if (read[p] === 1'b1)
          dout[p] <= value;
        if (read_time[OTHER] == $time && read_word[OTHER] == address[p])
          dout[OTHER] <= undefined(value);
      end
      else if (enable[p] === 1'b1 && read[p] === 1'b1) begin
        value = stored(int'(address[p]), words[address[p]]);
        if (mode_fault || (write_time[OTHER] == $time && write_word[OTHER] == address[p]))
          value = undefined(value);
        dout[p] <= value;
        read_time[p] = $time;
        read_word[p] = address[p];
      end
    end
  end

endmodule

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [9:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [9:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  ntff_sram_model #(.WORDS(1024), .ADDR_W(10)) u_model (.*);

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  ntff_sram_model #(.WORDS(256), .ADDR_W(8)) u_model (.*);

endmodule
