# Bad timing model of the figures test: lc_valid has no arc from core_clk
/^    pin("lc_valid") {$/,/^    }$/{/^      timing() {$/,/^      }$/d}
