module voq_crc8 (
    input  logic [55:0] data,
    output logic [7:0]  crc
);

    // x^8 + x^2 + x + 1 from 0xff with bit 55 first, in parallel form so that
    // every bit is one balanced xor tree over the data bits in its mask
    // bits 6 and 2 are inverted because the all-zero word gives 0x44
    assign crc[7] = ^(data & 56'hbb94c66856a8e0);
    assign crc[6] = ~^(data & 56'h5dca63342b5470);
    assign crc[5] = ^(data & 56'h2ee5319a15aa38);
    assign crc[4] = ^(data & 56'h177298cd0ad51c);
    assign crc[3] = ^(data & 56'h8bb94c66856a8e);
    assign crc[2] = ~^(data & 56'h45dca63342b547);
    assign crc[1] = ^(data & 56'h997a9571f7f243);
    assign crc[0] = ^(data & 56'h77298cd0ad51c1);

endmodule
