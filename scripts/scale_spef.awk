# Copy of a SPEF with the resistance and capacitance of some nets scaled, for wrong-parasitics runs
#   awk -v scale=2 -v nets='^clknet_leaf_0_' -f scripts/scale_spef.awk IN.spef > OUT.spef

BEGIN {
  if (nets == "") nets = "."
}

# Names of the nets, by index
/^\*[A-Z]/ { in_map = ($1 == "*NAME_MAP") }
in_map && /^\*[0-9]+ / && $2 ~ nets { chosen[$1] = 1 }

/^\*D_NET/ {
  scaled = ($2 in chosen) || ($2 !~ /^\*/ && $2 ~ nets)
  if (scaled) $3 = $3 * scale
}
/^\*(D_NET|CONN|CAP|RES|END)/ { section = $1 }
scaled && (section == "*CAP" || section == "*RES") && /^[0-9]/ { $NF = $NF * scale }

{ print }
