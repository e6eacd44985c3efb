/^sources\.VSS *= *\[/,/^\]/d
