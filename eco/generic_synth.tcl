# Generic gates and flops without ABC, for the comparison in eco/cone_patch.py.
# The steps follow the flow's synthesis up to the flop names. ABC would map
# the whole block anew for a local change.
set adders $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

yosys read_rtlil $::env(ECO_RTLIL)
yosys hierarchy -check -top ldpcd
yosys synth -flatten -run :fine -extra-map $adders
yosys synth -top ldpcd -run fine: -extra-map $adders -noabc
yosys chformal -remove
yosys delete t:\$print
yosys rename -wire
yosys opt -purge
yosys splitnets
yosys opt_clean -purge
yosys write_verilog -noexpr -noattr $::env(ECO_OUTPUT)
