# The routed layout of a grade or later release (the default variant of its configuration)

[files]
synth = "$layout.synth.v"
def = "$layout.def"
gds = "$layout.gds"
