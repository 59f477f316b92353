# ============================================================================
# sim.mk : simulator command lines of the project's own checks
# ============================================================================

SIM_VERSION  = $(shell poppy --version 2>/dev/null | head -1)
SIM_TIMEOUT ?= 1800

# Kit cell models for netlists. The clock-gate cell is defined again by the
# project's model, which must win, so the kit's files are libraries that
# only fill in missing cells.
SIM_CELL_DIR   = $(PLATFORM_DIR)/verilog/stdcell
SIM_CELL_FILES = asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# Netlists run from X in zero delay, without the cells' timing checks
SIM_GATE_OPTIONS = -nospecify $(addprefix -v $(SIM_CELL_DIR)/,$(SIM_CELL_FILES))

# $(call simulate,BENCH,FILES AND OPTIONS): one four-state run, which exits
# non-zero on $error, $fatal or a time-out
simulate = timeout $(SIM_TIMEOUT) poppy sim --top $(1) --timescale 1ns/1ps --seed 1 \
	--threads $(NUM_THREADS) --build-threads $(NUM_THREADS) $(2)
