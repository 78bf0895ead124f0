// Words of the six table SRAMs, read and written through the SRAM model's
// array. The including testbench defines RAM_P0 to RAM_C1 as the instance
// paths and declares BANKS, WORDS and expected.

assign enables = {`RAM_C1 .ce_in, `RAM_C0 .ce_in, `RAM_P3 .ce_in, `RAM_P2 .ce_in, `RAM_P1 .ce_in, `RAM_P0 .ce_in};

function automatic logic [127:0] memory_word(int bank, int address);
  case (bank)
    0: return `RAM_P0 .memory[address];
    1: return `RAM_P1 .memory[address];
    2: return `RAM_P2 .memory[address];
    3: return `RAM_P3 .memory[address];
    4: return `RAM_C0 .memory[address];
    default: return `RAM_C1 .memory[address];
  endcase
endfunction

task automatic load_word(int bank, int address, logic [127:0] value);
  case (bank)
    0: `RAM_P0 .memory[address] = value;
    1: `RAM_P1 .memory[address] = value;
    2: `RAM_P2 .memory[address] = value;
    3: `RAM_P3 .memory[address] = value;
    4: `RAM_C0 .memory[address] = value;
    default: `RAM_C1 .memory[address] = value;
  endcase
endtask

task automatic take_contents();
  for (int bank = 0; bank < BANKS; bank++) begin
    for (int address = 0; address < WORDS; address++) begin
      expected[bank * WORDS + address] = memory_word(bank, address);
    end
  end
endtask
