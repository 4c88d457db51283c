`ifndef AGV_FAULT_PKG_SVH
`define AGV_FAULT_PKG_SVH

// Every macro model includes this file, so the guard keeps one definition
// whichever model a file list names first.
package agv_fault_pkg;

  typedef enum bit [1:0] {
    STUCK_AT_0,
    STUCK_AT_1,
    NO_RISE,
    NO_FALL
  } fault_kind_t;

  typedef struct {
    int          model;
    logic [7:0]  address;
    int          bit_index;
    fault_kind_t kind;
  } fault_t;

  // instance paths of the models, by the number that attach returns
  string  instances[$];
  fault_t faults[$];

  // A netlist names a macro by an escaped identifier, so escapes and
  // spaces are dropped and the RTL and netlist paths read alike.
  function automatic string normalize(string path);
    string name = "";
    foreach (path[i])
      if (path[i] != "\\" && path[i] != " ")
        name = {name, path.substr(i, i)};
    return name;
  endfunction

  function automatic int attach(string path);
    instances.push_back(normalize(path));
    return instances.size() - 1;
  endfunction

  function automatic bit ends_with(string path, string tail);
    return path.len() >= tail.len() && path.substr(path.len() - tail.len(), path.len() - 1) == tail;
  endfunction

  // target is an instance path below the design's top, such as u_bank_5.u_ram.
  // The sign-off command's gate-level copy of a netlist names each macro u_
  // followed by its flat name, so that form matches too.
  function automatic bit names(int model, string target);
    string name;
    name = normalize(target);
    return ends_with(instances[model], {".", name}) || ends_with(instances[model], {".u_", name});
  endfunction

  // plants a fault in the one model that target names, and returns the
  // number of models found, which must be 1
  function automatic int plant(string target, int address, int bit_index, fault_kind_t kind);
    fault_t fault;
    int     found = 0;
    foreach (instances[model])
      if (names(model, target)) begin
        fault.model = model;
        fault.address = 8'(address);
        fault.bit_index = bit_index;
        fault.kind = kind;
        faults.push_back(fault);
        found++;
      end
    return found;
  endfunction

  function automatic void clear();
    faults.delete();
  endfunction

  // the word that a write of new_word over old_word leaves in the array
  function automatic logic [63:0] written(int model, logic [7:0] address, logic [63:0] old_word,
                                          logic [63:0] new_word);
    logic [63:0] word;
    word = new_word;
    foreach (faults[i])
      if (faults[i].model == model && faults[i].address === address) begin
        int b;
        b = faults[i].bit_index;
        case (faults[i].kind)
          STUCK_AT_0: word[b] = 1'b0;
          STUCK_AT_1: word[b] = 1'b1;
          NO_RISE:    if (new_word[b] === 1'b1 && old_word[b] !== 1'b1) word[b] = old_word[b];
          NO_FALL:    if (new_word[b] === 1'b0 && old_word[b] !== 1'b0) word[b] = old_word[b];
        endcase
      end
    return word;
  endfunction

  // the word that a read of the stored word returns
  function automatic logic [63:0] sensed(int model, logic [7:0] address, logic [63:0] word);
    logic [63:0] value;
    value = word;
    foreach (faults[i])
      if (faults[i].model == model && faults[i].address === address)
        case (faults[i].kind)
          STUCK_AT_0: value[faults[i].bit_index] = 1'b0;
          STUCK_AT_1: value[faults[i].bit_index] = 1'b1;
          default: ;
        endcase
    return value;
  endfunction

endpackage

`endif
