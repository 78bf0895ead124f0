# One SRAM address pin left without a driver
set sram [[ord::get_db_block] findInst u_bank_p0.u_ram.u_ram]
[$sram findITerm {addr_in[0]}] disconnect
