# ------------------------------------------------------------------
# power_sources.toml   Supply bumps, written by flow/power_sources.tcl
# ------------------------------------------------------------------

[power]
sources.VDD = [
  ["M9",  51.360,  51.360],
  ["M9", 101.360,  51.360],
  ["M9", 151.360,  51.360],
  ["M9", 201.360,  51.360],
  ["M9",  51.360, 101.360],
  ["M9", 101.360, 101.360],
  ["M9", 151.360, 101.360],
  ["M9", 201.360, 101.360],
  ["M9",  51.360, 151.360],
  ["M9", 101.360, 151.360],
  ["M9", 151.360, 151.360],
  ["M9", 201.360, 151.360],
]
sources.VSS = [
  ["M9",  26.360,  26.360],
  ["M9",  76.360,  26.360],
  ["M9", 126.360,  26.360],
  ["M9", 176.360,  26.360],
  ["M9", 226.360,  26.360],
  ["M9",  26.360,  76.360],
  ["M9",  76.360,  76.360],
  ["M9", 126.360,  76.360],
  ["M9", 176.360,  76.360],
  ["M9", 226.360,  76.360],
  ["M9",  26.360, 126.360],
  ["M9",  76.360, 126.360],
  ["M9", 126.360, 126.360],
  ["M9", 176.360, 126.360],
  ["M9", 226.360, 126.360],
  ["M9",  26.360, 176.360],
  ["M9",  76.360, 176.360],
  ["M9", 126.360, 176.360],
  ["M9", 176.360, 176.360],
  ["M9", 226.360, 176.360],
]
