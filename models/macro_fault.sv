`ifndef MACRO_FAULT_SV
`define MACRO_FAULT_SV

// Faults that a testbench plants in the macro models. A model finds its own
// macro number from its instance name, so the bench needs no hierarchical
// reference and works alike on the RTL and on a flat netlist.
package macro_fault;

  localparam int MACROS = 10;
  localparam int SLOTS = 4;

  typedef enum int {
    FAULT_NONE,
    STUCK_AT_0,
    STUCK_AT_1,
    NO_RISE,
    ADDRESS_ALIAS,
    COUPLING,
    COUPLING_FALL,
    READ_DESTRUCTIVE
  } kind_t;

  // Each slot holds one fault: word and bit_index name the faulty cell, or
  // for ADDRESS_ALIAS the address that reaches other_word instead of its own.
  // A COUPLING fault's aggressor is other_word, other_bit, and acts when it
  // rises, a COUPLING_FALL fault's when it falls. A READ_DESTRUCTIVE cell
  // reads correctly and is then inverted. Parallel arrays
  // and a slot count keep the package readable by Icarus, and slots past the
  // count are never read, so random start values do no harm.
  int              used = 0;
  bit [MACROS-1:0] planted = '0;
  kind_t           kind [SLOTS];
  int              macro [SLOTS];
  int              word [SLOTS];
  int              bit_index [SLOTS];
  int              other_word [SLOTS];
  int              other_bit [SLOTS];
  bit              value [SLOTS];

  // bench side

  function automatic void clear();
    used = 0;
    planted = '0;
  endfunction

  function automatic bit plant(kind_t fault_kind, int fault_macro, int fault_word, int fault_bit,
                               int fault_other_word = 0, int fault_other_bit = 0, bit fault_value = 1'b0);
    if (used >= SLOTS || fault_macro < 0 || fault_macro >= MACROS) begin
      return 1'b0;
    end
    kind[used] = fault_kind;
    macro[used] = fault_macro;
    word[used] = fault_word;
    bit_index[used] = fault_bit;
    other_word[used] = fault_other_word;
    other_bit[used] = fault_other_bit;
    value[used] = fault_value;
    used++;
    planted[fault_macro] = 1'b1;
    return 1'b1;
  endfunction

  // model side

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // macro number of BIST_STATUS from an instance path, -1 for any other
  function automatic int number(string path);
    for (int k = 0; k < 4; k++) begin
      if (contains(path, $sformatf("u_luma_bank_%0d", k))) begin
        return k;
      end
      if (contains(path, $sformatf("u_chroma_bank_%0d", k))) begin
        return 4 + k;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (contains(path, $sformatf("u_queue_ram_%0d", k))) begin
        return 8 + k;
      end
    end
    return -1;
  endfunction

  function automatic bit faulty(int fault_macro);
    return fault_macro >= 0 && fault_macro < MACROS && planted[fault_macro];
  endfunction

  function automatic int reached(int fault_macro, int address);
    for (int slot = 0; slot < used; slot++) begin
      if (kind[slot] == ADDRESS_ALIAS && macro[slot] == fault_macro && word[slot] == address) begin
        return other_word[slot];
      end
    end
    return address;
  endfunction

  function automatic logic [63:0] read(int fault_macro, int read_word, logic [63:0] stored);
    logic [63:0] result;
    result = stored;
    for (int slot = 0; slot < used; slot++) begin
      if (macro[slot] == fault_macro && word[slot] == read_word) begin
        if (kind[slot] == STUCK_AT_0) begin
          result[bit_index[slot]] = 1'b0;
        end
        if (kind[slot] == STUCK_AT_1) begin
          result[bit_index[slot]] = 1'b1;
        end
      end
    end
    return result;
  endfunction

  // the aggressor transition of a coupling fault in this write
  function automatic bit triggered(int slot, logic [63:0] old, logic [63:0] data);
    if (kind[slot] == COUPLING) begin
      return !old[other_bit[slot]] && data[other_bit[slot]];
    end
    if (kind[slot] == COUPLING_FALL) begin
      return old[other_bit[slot]] && !data[other_bit[slot]];
    end
    return 1'b0;
  endfunction

  // contents of a word after a write, with a coupling victim in the same word
  function automatic logic [63:0] written(int fault_macro, int written_word, logic [63:0] old, logic [63:0] data);
    logic [63:0] result;
    result = data;
    for (int slot = 0; slot < used; slot++) begin
      if (macro[slot] == fault_macro && word[slot] == written_word) begin
        if (kind[slot] == NO_RISE && !old[bit_index[slot]]) begin
          result[bit_index[slot]] = 1'b0;
        end
        if (other_word[slot] == written_word && triggered(slot, old, data)) begin
          result[bit_index[slot]] = value[slot];
        end
      end
    end
    return read(fault_macro, written_word, result);
  endfunction

  // slot of a coupling fault whose victim lies in another word than the one
  // written and whose aggressor this write takes through its transition, else -1
  function automatic int coupling(int fault_macro, int written_word, logic [63:0] old, logic [63:0] data);
    for (int slot = 0; slot < used; slot++) begin
      if (macro[slot] == fault_macro && other_word[slot] == written_word && word[slot] != written_word
          && triggered(slot, old, data)) begin
        return slot;
      end
    end
    return -1;
  endfunction

  // contents of a word after a read
  function automatic logic [63:0] after_read(int fault_macro, int read_word, logic [63:0] stored);
    logic [63:0] result;
    result = stored;
    for (int slot = 0; slot < used; slot++) begin
      if (kind[slot] == READ_DESTRUCTIVE && macro[slot] == fault_macro && word[slot] == read_word) begin
        result[bit_index[slot]] = !result[bit_index[slot]];
      end
    end
    return result;
  endfunction

endpackage

`endif
