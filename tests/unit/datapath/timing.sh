#!/usr/bin/env bash
# Slow-corner timing estimate of each datapath unit on ASAP7 RVT with the
# generic mapping: tests/unit/datapath/timing.sh [modules]
[[ $# -gt 0 ]] || set -- hop_ingest hop_store stitcher aperture_store
VT=${VT:-RVT} exec bash "$(dirname "$0")/../common/timing.sh" --build unit_datapath --macro --plain \
  --repair "unbuffer,sizeup,swap,buffer,vt_swap" \
  --sources "rtl/clock_gate.sv rtl/sram_256x128.sv rtl/hop_ingest.sv rtl/hop_store.sv rtl/stitcher.sv rtl/aperture_store.sv" "$@"
