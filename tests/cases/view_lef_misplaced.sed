# The abstract with crd_hold named as a crossbar pin on the east edge, VSS marked as a signal and M3 left open, which the LEF check must refuse
s/^\(  PIN \|  END \)crd_hold$/\1xbar_hold/
/^  PIN VSS$/,/^  END VSS$/ s/USE GROUND/USE SIGNAL/
/^    LAYER M3 ;$/,+1d
