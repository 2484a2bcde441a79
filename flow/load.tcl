# Layout session set-up

# pin threads
set_thread_count $::env(FLOW_THREADS)

# read the cell lists
set platform $::env(PLATFORM_DIR)
source $platform/cell_lists.tcl
set sram_macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

# read the slow and fast corners, the SRAMs with their typical view in both
define_corners slow fast
read_liberty -corner slow $platform/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $platform/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach macro $sram_macros {
    read_liberty -corner slow $platform/lib/${macro}_TT_1p8V_25C.lib
    read_liberty -corner fast $platform/lib/${macro}_TT_1p8V_25C_fast.lib
}

# read the design, from the netlist at the first stage
if {[file extension $::env(IN_DB)] eq ".v"} {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach macro $sram_macros {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(IN_DB)
    link_design bukhara_tre
} else {
    read_db $::env(IN_DB)
}

# read the constraints of the flow mode
set ::bukhara_mode flow
read_sdc $::env(SDC_FILE)

# set layer RC
source $platform/setRC.tcl

# bar cells, and keep clock cells to the tree
set_dont_use $barred_cells
set_dont_use $clock_cells

# Bar sedfxtp_4. Its clock-to-output fall at ss is 0.3 ns slower than
# sedfxtp_2's at every load up to 0.1 pF, and repair had sized the lanes'
# tap registers to it, which launched the second pass's worst paths.
set_dont_use sky130_fd_sc_hd__sedfxtp_4
