#!/usr/bin/env bash
# Generic cell count of the aligner: tests/unit/aligner/synth.sh
# Its assertion cells stay in the count, as in the figure of the plan.
exec bash "$(dirname "$0")/../common/synth.sh" --build unit_aligner --keep-formal \
  --sources "rtl/clock_gate.sv rtl/cordic_prerotate.sv rtl/cordic_stage.sv rtl/cordic_pipeline.sv rtl/aligner_correlator.sv rtl/aligner.sv" \
  aligner
