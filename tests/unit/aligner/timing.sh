#!/usr/bin/env bash
# Slow-corner timing estimate of the aligner's submodules, ASAP7 LVT unless VT
# is set: tests/unit/aligner/timing.sh [modules]
# A stage is named by its first shift, as in cordic_stage:6. Its arctangents
# do not change the logic depth, so they are left at zero.
[[ $# -gt 0 ]] || set -- cordic_prerotate cordic_pipeline aligner_correlator
modules=()
for module; do
  modules+=("${module/:/:SHIFT=}")
done
exec bash "$(dirname "$0")/../common/timing.sh" --build unit_aligner \
  --sources "rtl/clock_gate.sv rtl/cordic_prerotate.sv rtl/cordic_stage.sv rtl/cordic_pipeline.sv rtl/aligner_correlator.sv rtl/aligner.sv" \
  "${modules[@]}"
