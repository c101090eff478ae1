#!/bin/bash
# ============================================================================
# router.sh  Stand-in router that hangs after DRT-1231
# ============================================================================

# Until its pin is in the file that ECO_FREE_PINS names, it writes a
# DRT-1231 line and then nothing, as run 13's ECO route did. With the pin
# freed it ends normally, unless HANG_ALWAYS is set. A try that routes every
# net again (ECO_ROUTE_ALL=1) ends normally.
pin='u_merge_list.g_next_edge_cu\[2\].record\[226\]$_DFF_P_/SE'

if [ "${ECO_ROUTE_ALL:-0}" = 1 ]; then
  echo "[INFO DRT-0198] Complete detail routing."
  exit 0
fi

if [ -z "${HANG_ALWAYS:-}" ] && grep -qxF "$pin" "$ECO_FREE_PINS"; then
  echo "[INFO DRT-0198] Complete detail routing."
  exit 0
fi
echo "[INFO DRT-0195] Start 0th optimization iteration."
echo "[ERROR DRT-1231] Pin $pin does not have access point"
sleep 600
