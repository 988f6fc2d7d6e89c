# bad input of the stand-alone constraints: a Tcl variable, which a plain SDC reader does not take
2i set budget 8.0
