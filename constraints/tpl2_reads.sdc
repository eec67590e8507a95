# Charlock-CPE with two 1024x64 template SRAMs: two-cycle template reads, in every mode that times them

# A template SRAM's read takes longer than a core period at the slow corner. Its word is loaded into the
# capture register on the second edge after the read, and the SRAM takes no access in the cycle between, which
# RTL assertions in the template store and the SRAM model on the netlists check. The paths from each SRAM's
# clock pin, from which its views time every read, to its capture registers therefore have two cycles for
# setup, and their hold check stays at the read edge.
set template_sram_clocks [get_pins {u_cpe.u_template_store.u_sram0.u_macro/A_CLK u_cpe.u_template_store.u_sram1.u_macro/A_CLK}]
set template_capture [get_cells {u_cpe.u_template_store.g_capture*.capture_q*}]
set_multicycle_path 2 -setup -from $template_sram_clocks -to $template_capture
set_multicycle_path 1 -hold -from $template_sram_clocks -to $template_capture
