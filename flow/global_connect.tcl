# Cells added by placement and repair get their supply pins on VDD and VSS at once
global_connect
