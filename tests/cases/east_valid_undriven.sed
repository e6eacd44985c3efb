s/\.\([A-Z][A-Z0-9]*\)(east_valid)/.\1(east_valid_cut)/
