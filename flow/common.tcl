source flow/vt_budget.tcl

proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
        read_lef $lef
    }
    read_libraries
}

proc read_libraries {} {
    foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
        read_liberty $lib
    }
}

proc load_stage {} {
    read_libraries
    read_db $::env(IN_FILE)
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc snap {value grid} {
    expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}
}
