// One bit of the release number, taken from a tie cell pair that a metal-only fix can reconnect.
module nle_revision_bit #(
    parameter bit VALUE = 1'b0
) (
    output logic value
);

    logic high;
    logic low;

    // Both cells stay, so that a later fix moves the bit's net to the other one on M1 to M3.
    (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
    (* keep *) TIELOx1_ASAP7_75t_R u_low (.L(low));

    assign value = VALUE ? high : low;

endmodule
