# SYNTHESIS
# The script takes its settings from the environment. The constraints source
# the sign-off helper from its own folder, which synthesis must be allowed to read.
SYNTH_EFFORT ?= high
SYNTH_TRIES ?= 4
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) \
  SYNTH_BLACKBOXES="$(5)" SYNTH_RESETS="$(6)" \
  SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_TRIES=$(SYNTH_TRIES) \
  gatesyn tools/synth.tcl

# LAYOUT
# Layout stages are OpenROAD Tcl run by the router, with a fixed thread count
# so that a run repeats. Every session takes the timer's setting (TIMER
# below) before its script.
layout = laypnr -no_splash -exit -threads $(THREADS) <(echo source $(timer_setup); echo source $(1))

# PICTURES
# The router draws no pictures, so OpenROAD renders them from the DEF.
render = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(1)

# FINAL CHECKS
# The final stage adds the router's trace of the wires, which OpenROAD lacks.
export WIRE_CHECK := tools/wire_check.tcl

# ABSTRACTS
# The router writes a partition's LEF with only its edge in detail.
export ABSTRACT_WRITER := tools/abstract_lef.tcl

# TIMER
# The router's timer by default times the inputs of a gate that share one net
# as switching together, and sign-off's times each alone.
timer_setup := tools/timer.tcl

# ECO
# The router's hold repair also pads ends that meet the margin narrowly, and
# its setup repair moves cells and may place a full die again. On a routed
# block the ECO keeps to the ends that miss and leaves standing cells where
# they are.
ECO_REPAIR_OPTIONS := -hold_missed_only -skip_cell_moves -skip_placing_again

# The same holds at global route: hold repair pads only the ends that miss.
ROUTE_REPAIR_OPTIONS := -hold_missed_only
