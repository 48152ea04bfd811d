/^NETS /,/^END NETS/{
  /+ USE SIGNAL ;$/{
    s/+ USE SIGNAL ;$/+ USE SIGNAL\n      + ROUTED M1 ( 20016 20250 ) ( 22032 * ) ;/
    :rest
    n
    b rest
  }
}
