# the register file sees accesses to 0x010 to 0x017 at 0x018 to 0x01f, unmapped in both releases
/drava_regs u_regs (/,/);/ s/\.request_address (request_address),/.request_address (request_address | {8'd0, request_address[11:3] == 9'h002, 3'd0}),/
