# Limits of the VC-1 overlap-smoothing and loop-filter block (olf), flat on ASAP7.
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 instances

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "M7"                   # seven-layer stack: no M8, M9
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 6.0, fakeram7_128x64 = 1.0, fakeregfile_64x64 = 2.0 }

[timing]
max_delay_ns = 0.943               # longest bound on a clock-domain crossing or asynchronous input

# Clocks: functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5                    # AHB-Lite fabric clock, 400 MHz
uncertainty_ns = [0.008, 0.028]

# Clocks: scan shift mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz shift
uncertainty_ns = [0.008, 0.028]

# Pixel input interface (reconstruction abuts)
[[timing.port]]
name = ["pi_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# Pixel output interface (frame-store writer)
[[timing.port]]
name = ["po_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# AHB-Lite slave and interrupt, on hclk
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata", "irq"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
load_ff = 10.0

# Scan shift: every data port, scan chains included, at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_cycles_per_mb"     # FIGURE cycles_per_mb, sustained workload on the worst edge pattern
max = 128

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: S = 246.24 um, counted as its bounding square
max = 60635
