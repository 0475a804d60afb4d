# flip-flops as kept single-bit cells
# Synthesis would otherwise merge flip-flops that always hold equal values (sum[0] and difference[0] of the DMRS
# unit) and drop top bits that copy the bit below (sum[17]), and the rtl sign-off check then finds no netlist
# partner for those RTL registers. State machines also keep their RTL encoding.
simplemap {t:$*dff*}

# unread flip-flops go before the keep (pin_data[23])
opt_clean
setattr -set keep 1 {t:$_*DFF*}
