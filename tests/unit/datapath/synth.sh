#!/usr/bin/env bash
# Generic cell counts of each datapath unit: tests/unit/datapath/synth.sh [modules]
[[ $# -gt 0 ]] || set -- hop_ingest hop_store stitcher aperture_store
exec bash "$(dirname "$0")/../common/synth.sh" --build unit_datapath --macro \
  --sources "rtl/clock_gate.sv rtl/sram_256x128.sv rtl/hop_ingest.sv rtl/hop_store.sv rtl/stitcher.sv rtl/aperture_store.sv" "$@"
