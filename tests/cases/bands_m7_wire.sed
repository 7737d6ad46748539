# deliberately bad routing: the first routed signal net gets an M7 wire across the whole
# block, and so across every band
/^NETS/,/^END NETS/{
  /^      + ROUTED /{
    s/^      + ROUTED \(.*\)$/      + ROUTED M7 ( 1000 20000 ) ( 246000 20000 )\n      NEW \1/
    :rest
    n
    b rest
  }
}
