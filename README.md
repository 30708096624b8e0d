# hualpen-bfc

Production image of a 32-element aperture-array station beamformer on one
LFE5U-85F-8BG756. Four octal 12-bit converters feed 32 fs/4 downconverters, a
shared array of 24 complex multiply-accumulate engines forms eight beams on
every sample and the 528-baseline covariance on one snapshot in five, and two
RGMII gigabit ports carry the beams and covariance dumps as UDP.

## Test command

    make ci

`.ci/run` installs the Python packages it needs and runs this command. It lints
the RTL, runs the model and schedule checks and the top-level testbench, then
synthesizes, places, routes and packs the whole design.

## Status

Work in progress. The status table below is updated with the commit its figures
come from.
