# STEPPING B0, SLICE
# B0 keeps A0's slice layout, but the slice is tested where it stands, in the
# top's bench with the rest of the RTL, and B0 patches the packer's and the
# top's RTL and the bench. The slice's whole run is therefore made again in
# the B0 copy of the sources, on A0's slice layout, and the B0 top's levels
# check reads that run's report.
include = "signoff/xfb_slice.toml"
