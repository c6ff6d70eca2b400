# Difference patch of release 1.3 on release 1.2's routed top. Each entry is
# a cell name of the patch, its spare cell kind and its pins. A net is a new
# net, "low" or "high" (the cluster's own tie nets), or @INSTANCE/PIN for the
# release 1.2 net on that pin. Each term is gated by the conditions that
# release 1.2's netlist uses for bits 0 to 2 of the same register.
# Flops also name the release 1.2 flop whose ungated clock leaf they take, and
# the clock of the scan chain that they join.

# IRQ_STATUS BIT 3
# next = update event & ~copy | bit & ~(write strobe & pwdata[3])
# irq next = release 1.2's term | bit 3 & enable 3
# read data 3 = release 1.2's term | local read & (status select & bit 3 | enable select & enable 3)
set eco_flops {
    {sweep_limit sdfrbp {D sweep_limit_next Q u_apb_regs.irq_status[3]
        RESET_B @u_apb_regs.irq_status[0]$_DFF_PN0_/RESET_B}
        {u_apb_regs.irq_status[0]$_DFF_PN0_} apb_clk}
    {sweep_limit_enable sdfrbp {D sweep_limit_enable_next Q u_apb_regs.irq_enable[3]
        RESET_B @u_apb_regs.irq_status[0]$_DFF_PN0_/RESET_B}
        {u_apb_regs.irq_status[0]$_DFF_PN0_} apb_clk}
    {update_converged sdfrbp {D update_converged_next Q u_core_regs.update_converged RESET_B high}
        {u_core_regs.update_done_toggle$_DFFE_PN0P_} core_clk}
}

set eco_gates {
    {status_keep nand2 {A @input9096/X B @_24559_/X Y sweep_limit_keep}}
    {update_event_n nand2 {A @_24561_/X B @_24562_/B2 Y update_event_n}}
    {status_event nor2 {A update_event_n B u_core_regs.update_converged Y sweep_limit_event}}
    {status_next_n a21oi {A1 u_apb_regs.irq_status[3] A2 sweep_limit_keep B1 sweep_limit_event
        Y sweep_limit_next_n}}
    {status_next inv {A sweep_limit_next_n Y sweep_limit_next}}

    {enable_next mux2 {A0 u_apb_regs.irq_enable[3] A1 @input9096/X S @_24552_/Y X sweep_limit_enable_next}}

    {irq_next_n a21oi {A1 u_apb_regs.irq_status[3] A2 u_apb_regs.irq_enable[3] B1 @u_apb_regs.irq$_DFF_PN0_/D
        Y irq_next_n}}
    {irq_next inv {A irq_next_n Y @u_apb_regs.irq$_DFF_PN0_/D!}}

    {enable_read and2 {A @_24551_/B B u_apb_regs.irq_enable[3] X sweep_limit_enable_read}}
    {read_n a21oi {A1 @_21909_/Y A2 u_apb_regs.irq_status[3] B1 sweep_limit_enable_read Y sweep_limit_read_n}}
    {local_read_n inv {A @_22919_/Y Y local_read_n}}
    {rdata_old_n inv {A @u_apb_regs.prdata[3]$_DFF_PN0_/D Y rdata3_old_n}}
    {rdata_next o21ai {A1 local_read_n A2 sweep_limit_read_n B1 rdata3_old_n
        Y @u_apb_regs.prdata[3]$_DFF_PN0_/D!}}

    {copy_next mux2 {A0 u_core_regs.update_converged A1 @u_engine.u_energy_record.converged$_SDFF_PP0_/Q
        S @_41760_/A X update_converged_next}}
}
