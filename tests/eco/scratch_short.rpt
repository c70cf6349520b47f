violation type: Short
	srcs: net:n2 net:n2_eco_held
	bbox = (10.4000, 1.0000) - (10.7000, 1.3000) on Layer Metal2
violation type: Short
	srcs: net:n2 net:n3
	bbox = (0.4000, 2.0000) - (0.7000, 2.3000) on Layer Metal2
