# published mean clock arrival over every sink of the strip, flat, in ps; SS is set from
# the routed spine without pads (run record pbc_spine_1), TT and FF are provisional
set published_arrival {SS 555 TT 425 FF 350}
