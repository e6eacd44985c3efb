# The last lines of a stage report are lost, as when its session stops while writing.
/^pin /,$d
