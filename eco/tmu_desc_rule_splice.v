// The descriptor rule ORed into the decode term that apb_paddr[7] gives, for gate derivation onto the spare cells.
// apb_paddr[7] reaches only address_error in tmu_apb, so replacing it by this output gives address_error of 1.1.
module tmu_desc_rule_splice (
  input        apb_pwrite,
  input [11:0] apb_pwdata,
  input [7:7]  apb_paddr,
  output       unmapped_or_refused
);

  wire write_refused;

  tmu_desc_rule u_desc_rule (
    .write   (apb_pwrite),
    .data    (apb_pwdata),
    .refused (write_refused)
  );

  assign unmapped_or_refused = apb_paddr[7] || write_refused;

endmodule
