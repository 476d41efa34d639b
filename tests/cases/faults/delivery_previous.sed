s/assign candidates = matched & ~taken;/assign candidates = matched;/
