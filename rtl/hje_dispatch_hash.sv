// ------------------------------------------------------------------
// hje_dispatch_hash.sv
// H3 key hash, selectable bit range
// ------------------------------------------------------------------

module hje_dispatch_hash #(
    parameter int LOW  = 0,
    parameter int HIGH = 17
) (
    input  logic [31:0]     key,
    output logic [HIGH:LOW] hash
);

    function automatic logic [31:0] q_constant(input int i);
        case (i)
            0:       return 32'h446F8CD1;
            1:       return 32'h2E4895B8;
            2:       return 32'h1CD5C401;
            3:       return 32'hC6042F9F;
            4:       return 32'hC9663A09;
            5:       return 32'h9D381001;
            6:       return 32'h494CA2EA;
            7:       return 32'hB96FAA5C;
            8:       return 32'h6661E16F;
            9:       return 32'hCC9101DC;
            10:      return 32'hCCBE8AAB;
            11:      return 32'hA5D96A3D;
            12:      return 32'h10A371EE;
            13:      return 32'hD004E2F3;
            14:      return 32'h6AF85696;
            15:      return 32'h09653848;
            16:      return 32'h17CE8866;
            default: return 32'h45604E7C;
        endcase
    endfunction

    for (genvar i = LOW; i <= HIGH; i++) begin : g_bit
        assign hash[i] = ^(key & q_constant(i));
    end

endmodule
