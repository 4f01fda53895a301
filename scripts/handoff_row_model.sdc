# Router row, for its timing views (ps)

# Clock
# No driving cell is set: the model would count the clock port's driver into
# every arc, and the chip drives the row's clock pin with its own tree.
create_clock -name clk -period 888.9 [get_ports clk]
