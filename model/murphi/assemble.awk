# Murphi model with its includes and fault

# Insert a shared file in place of its include line
/^-- include / {
  file = source "/" $3
  while ((status = (getline line < file)) > 0)
    print line
  if (status < 0) {
    print "model: cannot read " file > "/dev/stderr"
    exit 1
  }
  close(file)
  next
}

# Select the planted fault
/^  FAULT : 0;$/ {
  print "  FAULT : " fault ";"
  next
}

{ print }
