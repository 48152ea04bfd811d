set slice [instance u_slice2]
[$slice findITerm "scan_in\[1\]"] disconnect
