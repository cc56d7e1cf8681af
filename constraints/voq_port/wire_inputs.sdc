# inputs that the top drives over a long wire, with the worst transition at the pin in ps over the
# eight instances, as the flat timing of the release layout read it at SS (odd ports' line inputs
# 214 ps, reset 293 ps, register bus 220 ps, grants 198 ps). common.sdc says where they apply.
set wire_inputs {
    {line_valid line_sop line_data*} 215
    {gnt_*} 200
    {csr_valid csr_write csr_addr* csr_enable csr_resync_cycles*} 220
    rst_n 295
}
