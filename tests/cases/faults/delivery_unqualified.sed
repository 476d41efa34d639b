s/assign delivered = delivery & first_found;/assign delivered = first_found;/
