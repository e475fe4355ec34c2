# Sourced by the unit synthesis and timing scripts

platform=${ASAP7_PLATFORM:-/opt/orfs/flow/platforms/asap7}
[[ -d $platform/lib/NLDM ]] || { echo "FAIL: no ASAP7 platform at $platform"; exit 1; }
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*"

# unpack_liberty FOLDER VT: slow-corner libraries into FOLDER, sets libs,
# liberty_args, seq_lib and the cell name suffix
unpack_liberty() {
  local folder=$1 nldm=$platform/lib/NLDM group
  vt=$2
  case $vt in
    RVT) suffix=R ;;
    LVT) suffix=L ;;
    SLVT) suffix=SL ;;
    *) echo "FAIL: unknown VT $vt"; exit 1 ;;
  esac

  # Unpacked through a temporary file so that an interrupted run leaves no partial library
  for group in AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122; do
    local lib=$folder/${group%_*}_$vt.lib
    if [[ ! -s $lib ]]; then
      zcat "$nldm/asap7sc7p5t_${group%_*}_${vt}_SS_nldm_${group#*_}.lib.gz" >"$lib.part" &&
        mv "$lib.part" "$lib" || { echo "FAIL: cannot unpack $lib"; exit 1; }
    fi
  done
  seq_lib=$folder/SEQ_$vt.lib
  cp "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$seq_lib" || { echo "FAIL: no SEQ library for $vt"; exit 1; }

  libs="$seq_lib $folder/SIMPLE_$vt.lib $folder/AO_$vt.lib $folder/OA_$vt.lib $folder/INVBUF_$vt.lib"
  liberty_args=""
  for lib in $libs; do
    liberty_args="$liberty_args -liberty $lib"
  done
}
