# Exchanges the drivers of vec_tdata[0] and vec_tdata[1] in a netlist, so
# that the equivalence job must find a difference
s/\.Y(vec_tdata\[0\])/.Y(vec_tdata_swap)/
s/\.Y(vec_tdata\[1\])/.Y(vec_tdata[0])/
s/\.Y(vec_tdata_swap)/.Y(vec_tdata[1])/
