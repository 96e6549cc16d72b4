set test_modes [expr {$::sdc_mode in {shift capture}}]

# clocks
if {$test_modes} {
    set clk_period 50.0
    set bclk_period 50.0
    set tck_period 50.0
    set vclk_period 50.0
} else {
    set clk_period 8.333
    set bclk_period 81.38
    set tck_period 100.0
    set vclk_period 100.0
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tdm_bclk -period $bclk_period [get_ports tdm_bclk]
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]
create_clock -name spi_vclk -period $vclk_period

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode pins
if {$::sdc_mode eq "flow"} {
    # the flow times scan and functional paths together, so hold repair covers shift
} elseif {$::sdc_mode eq "shift"} {
    # scan shift holds test mode
    set_case_analysis 1 [get_ports test_mode]
    # scan shift enables the chains
    set_case_analysis 1 [get_ports scan_en]
} elseif {$::sdc_mode eq "capture"} {
    # scan capture holds test mode
    set_case_analysis 1 [get_ports test_mode]
    # scan capture uses the functional paths
    set_case_analysis 0 [get_ports scan_en]
} else {
    # operation and BIST run outside test mode
    set_case_analysis 0 [get_ports test_mode]
    # operation and BIST never shift
    set_case_analysis 0 [get_ports scan_en]
}

# A_BIST_EN of all nine macros comes from this register, so each mode times its own SRAM port
set bist_en_pins [get_pins -of_objects [get_cells -hierarchical {*u_mbist*bist_en*}] -filter "direction == output"]
if {$::sdc_mode eq "bist"} {
    # memory BIST owns the macros
    set_case_analysis 1 $bist_en_pins
} elseif {$::sdc_mode eq "func"} {
    # the datapath owns the macros
    set_case_analysis 0 $bist_en_pins
}

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# TDM lines
set tdm_inputs [get_ports {tdm_fsync tdm_data[*]}]
if {$test_modes} {
    set_input_delay -clock tdm_bclk -max 22.0 $tdm_inputs
    set_input_delay -clock tdm_bclk -min 0.0 $tdm_inputs
} else {
    # data change after the falling edge and are sampled on the rising edge
    set_input_delay -clock tdm_bclk -clock_fall -max 36.0 $tdm_inputs
    set_input_delay -clock tdm_bclk -clock_fall -min 0.0 $tdm_inputs
}

# SPI, interrupt and ping
set host_inputs [get_ports {spi_sclk spi_cs_n spi_mosi ping_sync}]
set host_outputs [get_ports {spi_miso irq}]
if {$test_modes} {
    set_input_delay -clock spi_vclk -max 22.0 $host_inputs
    set_input_delay -clock spi_vclk -min 0.0 $host_inputs
    set_output_delay -clock spi_vclk -max 22.0 $host_outputs
    set_output_delay -clock spi_vclk -min 0.0 $host_outputs
} else {
    set_input_delay -clock spi_vclk -max 45.0 $host_inputs
    set_input_delay -clock spi_vclk -min 0.0 $host_inputs
    set_output_delay -clock spi_vclk -max 45.0 $host_outputs
    set_output_delay -clock spi_vclk -min 0.0 $host_outputs
    # asynchronous inputs into synchronizers, 45 ns outside plus one clk period inside
    set_max_delay 53.333 -ignore_clock_latency -from $host_inputs
    # no hold check on asynchronous inputs
    set_false_path -hold -from $host_inputs
    # clk registers to pins sampled on spi_vclk, 45 ns outside plus one clk period from the register's clock pin
    set_max_delay 53.333 -ignore_clock_latency -to $host_outputs
    # no hold check against the unrelated spi_vclk
    set_false_path -hold -to $host_outputs
}

# JTAG
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
if {$test_modes} {
    set jtag_budget 22.0
} else {
    set jtag_budget 45.0
}
set_input_delay -clock jtag_tck -max $jtag_budget $jtag_inputs
set_input_delay -clock jtag_tck -min 0.0 $jtag_inputs
set_output_delay -clock jtag_tck -max $jtag_budget [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]

# chip reset and test pins
if {$test_modes} {
    set tester_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
    set_input_delay -clock clk -max 22.0 $tester_inputs
    set_input_delay -clock clk -min 0.0 $tester_inputs
    set_output_delay -clock clk -max 22.0 [get_ports {scan_out[*]}]
    set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
} else {
    if {$::sdc_mode eq "flow"} {
        # shift paths from the scan inputs get hold repair at the core clock
        set_input_delay -clock clk -max 2.0 [get_ports {scan_in[*]}]
        set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
        set_output_delay -clock clk -max 2.0 [get_ports {scan_out[*]}]
        set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
        set_input_delay -clock clk -max 2.0 [get_ports {scan_en test_mode}]
        set_input_delay -clock clk -min 0.0 [get_ports {scan_en test_mode}]
        # test_mode is static and scan_en settles between shift clocks at 50 ns
        set_max_delay 50.0 -from [get_ports {scan_en test_mode}]
        # scan pins shift at 50 ns with 22 ns outside, not at the core clock
        set_max_delay 25.0 -from [get_ports {scan_in[*]}]
        # scan pins shift at 50 ns with 22 ns outside, not at the core clock
        set_max_delay 25.0 -to [get_ports {scan_out[*]}]
        # no hold check on the static test pins
        set_false_path -hold -from [get_ports {scan_en test_mode}]
    } else {
        # the board ties the scan inputs low outside test mode
        set_case_analysis 0 [get_ports {scan_in[*]}]
    }
    # asynchronous chip reset into the reset synchronizers
    set_max_delay $clk_period -from [get_ports rst_n]
    # no hold check on the asynchronous reset
    set_false_path -hold -from [get_ports rst_n]
}

# register-to-register crossings between the real clocks, bounded to one clk period, the fastest destination;
# pins keep the budgets above
if {$::sdc_mode ne "shift"} {
    foreach launch {clk tdm_bclk jtag_tck} {
        foreach capture {clk tdm_bclk jtag_tck} {
            if {$launch eq $capture} continue
            set launch_registers [all_registers -clock $launch]
            set capture_registers [all_registers -clock $capture]
            # synchronizers, toggle-qualified samples and reset releases between asynchronous clocks
            set_max_delay 8.333 -ignore_clock_latency -from $launch_registers -to $capture_registers
            # no hold check between asynchronous clocks
            set_false_path -hold -from $launch_registers -to $capture_registers
        }
    }
}
