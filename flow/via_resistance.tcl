# The technology LEF gives the cuts no resistance, so extraction would leave every via out.
# These are the platform's own via values (its RC settings give them in kilohms).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
