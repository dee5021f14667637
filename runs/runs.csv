Run,Commit,Stage reached,Setup WNS (ps),Setup TNS (ps),Hold WNS (ps),Overflow,DRC,Cell area (um²),Utilization
R01,1849e90,synthesis,,,,,,10594,56.0%
