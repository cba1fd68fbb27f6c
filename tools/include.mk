# ===========================================================================
# include.mk : make files of the tools, for the top Makefile
# ===========================================================================

include tools/tools.mk
include tools/sim.mk
include tools/eqcheck.mk
include tools/analysis.mk
